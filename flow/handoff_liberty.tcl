# Block timing model of one mode and corner

set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
puts "handoff_liberty: corner $corner, mode $mode"

# Read one corner's cells, the layout and its parasitics
# Only one corner is loaded, because with several the fast view takes the
# slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints as the tree is built
set ::clock_tree_built 1
source $::env(HANDOFF_FLOW)/handoff_constraints.tcl

# Count the register clock pins that a rising edge reaches
set clock_pins [all_registers -clock_pins]
set clocked 0
foreach pin $clock_pins {
  if {[get_property $pin arrival_max_rise] ne "-INF"} {
    incr clocked
  }
}
puts "handoff_liberty: $clocked of [llength $clock_pins] register clock pins see a rising edge"

# Write the model
# In shift mode the router, unlike OpenSTA, passes the clock through the
# clock gates whose SE is held at 1, so the gated registers are timed here.
write_timing_model -library_name fecht_dpd_${mode}_$corner $::env(HANDOFF_LIB)
puts "handoff_liberty: wrote $::env(HANDOFF_LIB)"
