# Accumulate loop slack

puts "loop_slack: layout $::env(LAYOUT)"

# Read the cells, the layout and the slow corner's wires
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC)
if {![info exists ::env(SPEF_SS)] || $::env(SPEF_SS) eq ""} {
  puts "loop_slack: FAIL no SPEF_SS given"
  exit 1
}
read_spef $::env(SPEF_SS)
set_propagated_clock [all_clocks]

# Time each MAC lane's accumulators back into themselves
# Every path from an accumulator register to an accumulator register of the
# same lane is the one-cycle loop: clear select, 3:2 compressor and adder.
set failures 0
set worst ""
set by_lane [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_mac_array\.g_lane\\?\[(\d+)\\?\]\.u_lane\.acc[01]_(re|im)\\?\[} $name -> lane]} {
    if {[string first "\\\[" $name] < 0} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    dict lappend by_lane $lane [get_cells $name]
  }
}
foreach lane [lsort -integer [dict keys $by_lane]] {
  set accumulators [dict get $by_lane $lane]
  set paths [find_timing_paths -from $accumulators -to $accumulators -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "loop_slack: FAIL lane $lane has no timed loop path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  puts [format "loop_slack: lane %d  %d registers  worst %7.1f ps  %s to %s" $lane [llength $accumulators] \
    $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  puts "loop_slack: FAIL no accumulator found"
  exit 1
}
if {$failures > 0} {
  puts "loop_slack: FAIL $failures lanes"
  exit 1
}
puts [format "loop_slack: PASS every loop closes in one cycle, worst slack %.1f ps at SS" $worst]
