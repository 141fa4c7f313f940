# Steps between global placement and repair
# Port buffers go to their pins first, so that the spares see them there.
set here [file dirname [info script]]
source [file join $here port_buffers.tcl]
source [file join $here spares.tcl]
