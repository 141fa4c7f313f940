# Reach of the reset exceptions

set netlist $::env(NETLIST)
set top $::env(TOP)
puts "reset_reach: netlist $netlist"

# Read the cells and the netlist
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $::env(SDC)

# Follow the clear-to-output arcs
# The timer stops at a clear pin by default, which would hide every register
# that an asynchronous assertion reaches through a synchronizer's output.
set sta_preset_clear_arcs_enabled 1

# Count the endpoints of the paths from each reset input
# Only the clear pins and data pins of the reset synchronizers may end a
# path that starts at a reset input, since its exception covers them all.
set failures 0
foreach port $::env(RESET_PORTS) {
  set endpoints [dict create]
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  set outside {}
  foreach pin [dict keys $endpoints] {
    if {![regexp {_reset_sync\.(stage|retime)\\?\[} $pin]} {
      lappend outside $pin
    }
  }
  set count [dict size $endpoints]
  if {$count == 0} {
    puts "reset_reach: FAIL $port reaches no endpoint"
    incr failures
  } elseif {[llength $outside] > 0} {
    puts "reset_reach: FAIL $port reaches $count endpoints, [llength $outside] outside its synchronizer, such as [lrange [lsort $outside] 0 2]"
    incr failures
  } else {
    puts "reset_reach: ok   $port reaches $count endpoints, all in its synchronizer"
  }
}

if {$failures > 0} {
  puts "reset_reach: FAIL $failures reset inputs"
  exit 1
}
puts "reset_reach: PASS"
