# Constraints with ideal clock ports

# Read the SDC with no driving cell on the clock ports
# A driving cell on a clock port is counted into every arc of a timing
# model, and at the top the chip's own tree drives that port. The SDC is
# read as it stands, with set_driving_cell held off the clock sources.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] in $sources} {
      incr ::handoff_ideal_ports
    } else {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    handoff_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::handoff_ideal_ports 0
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell ""
rename handoff_set_driving_cell set_driving_cell
if {$::handoff_ideal_ports == 0} {
  error "handoff_constraints: the SDC put no driving cell on a clock port, or it was not read through set_driving_cell"
}
puts "handoff_constraints: driving cell held off $::handoff_ideal_ports clock ports"
