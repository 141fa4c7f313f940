# Timing of the 128 ref_data capture registers at one corner, a diagnosis query

set corner [string tolower $::env(CORNER)]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "ref_data_capture: layout $::env(LAYOUT), corner $corner"

# Read the cells of this corner, the layout and its parasitics
suppress_message STA 1212
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_def $::env(LAYOUT)
read_spef $::env(SPEF_[string toupper $corner])

# Refer the port budgets to the routed tree, as sign-off does
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Name the reference register of the core_clk ports
set reference [lindex [split [lindex [array names ::clock_arrival::chosen core_clk,*] 0] ,] 1]
set mean [mean_clock_arrival core_clk]
puts [format "ref_data_capture: mean core_clk arrival %.1f ps, reference pin %s" $mean $reference]

# Give the early and late rising arrival of a clock pin
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "ref_data_capture: no core_clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Walk a clock pin's tree up to the port
proc clock_branch {pin} {
  set chain {}
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} break
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    lappend chain [get_full_name $cell]
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input is_clock]} {
        set pin $input
      }
    }
  }
  return $chain
}

# Split a path report into its data stages and timing lines
# Times are in the libraries' unit, ps. A stage's delay is that of its
# output pin, wire to the cell's input included.
proc read_path {text} {
  set stages {}
  set figures [dict create]
  set section launch
  foreach line [split $text "\n"] {
    if {$section eq "launch" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[v^]\s+input external delay} $line -> delay time]} {
      dict set figures launch_at [expr {$time - $delay}]
      set section data
    } elseif {$section eq "data" && [regexp {([-\d.]+)\s+[v^]\s+ref_data\[\d+\] \(in\)} $line -> time]} {
      dict set figures port_at $time
    } elseif {$section eq "data" && [regexp {([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)/(\S+) \((\S+)\)} $line -> delay time cell pin master]} {
      if {$pin eq "D"} {
        dict set figures data_at $time
      } else {
        lappend stages [list $cell $master $delay]
      }
    } elseif {$section eq "data" && [regexp {data arrival time} $line]} {
      set section capture
    } elseif {$section eq "capture" && [regexp {^\s*([-\d.]+)\s+\S+\s+clock core_clk \(rise edge\)} $line -> edge]} {
      dict set figures edge $edge
    } elseif {$section eq "capture" && [regexp {([-\d.]+)\s+[v^]\s+\S+/CLK \(} $line -> time]} {
      dict set figures capture_at [expr {$time - [dict get $figures edge]}]
    } elseif {$section eq "capture" && ![dict exists $figures required] && [regexp {^\s*([-\d.]+)\s+data required time} $line -> time]} {
      dict set figures required $time
    }
    foreach {key label} {library {library (setup|hold) time} slack {slack \((MET|VIOLATED)\)}} {
      if {[regexp "^\\s*(\[-\\d.\]+)\\s+(\[-\\d.\]+\\s+)?$label" $line -> value]} {
        dict set figures $key $value
      }
    }
  }
  foreach key {launch_at port_at data_at capture_at required library slack} {
    if {![dict exists $figures $key]} {
      error "ref_data_capture: no '$key' in the path report\n$text"
    }
  }
  return [list $stages $figures]
}

# Add the delays of a path's hold cells
proc hold_delay {stages} {
  set total 0.0
  foreach stage $stages {
    if {[string match hold* [lindex $stage 0]]} {
      set total [expr {$total + [lindex $stage 2]}]
    }
  }
  return $total
}

# Measure every capture register
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $report_dir/ref_data_$corner.tsv w]
puts $table [join {bit register reg_x reg_y pin_x pin_y distance leaf branch clock_early clock_late \
  setup_launch hold_launch setup_capture hold_capture setup_slack setup_data setup_allowed \
  hold_slack hold_data hold_needed setup_time hold_time hold_cells hold_delay_max hold_delay_min \
  stages hold_delays} \t]
set summary [dict create]
for {set bit 0} {$bit < 128} {incr bit} {
  set port [get_ports "ref_data\[$bit\]"]
  set data_pin {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pin $pin
    }
  }
  if {[llength $data_pin] != 1} {
    error "ref_data_capture: ref_data\[$bit\] reaches [llength $data_pin] register inputs"
  }
  set register [get_cells -of_objects $data_pin]

  # Place the register against its pin
  set box [[sta::sta_to_db_inst $register] getBBox]
  set reg_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set reg_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pin_box [[lindex [[$block findBTerm "ref_data\[$bit\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($reg_x - $pin_x) + abs($reg_y - $pin_y)}]

  # Find its clock leaf and arrival
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  set chain [clock_branch $clock_pin]
  lassign [clock_arrival $clock_pin] early late

  # Read the setup and hold paths from the port
  foreach side {max min} {
    with_output_to_variable text [list report_checks -from $port -to $data_pin -path_delay $side \
      -format full_clock_expanded -digits 4]
    dict set paths $side [read_path $text]
  }
  lassign [dict get $paths max] stages setup
  lassign [dict get $paths min] hold_stages hold
  set hold_cells [llength [lsearch -all [lmap stage $stages { lindex $stage 0 }] hold*]]
  set line [list $bit [get_full_name $register] \
    [format %.2f $reg_x] [format %.2f $reg_y] [format %.2f $pin_x] [format %.2f $pin_y] [format %.1f $distance] \
    [lindex $chain 0] [join [lrange $chain 1 end] >] [format %.1f $early] [format %.1f $late] \
    [format %.1f [dict get $setup launch_at]] [format %.1f [dict get $hold launch_at]] \
    [format %.1f [dict get $setup capture_at]] [format %.1f [dict get $hold capture_at]] \
    [format %.1f [dict get $setup slack]] [format %.1f [expr {[dict get $setup data_at] - [dict get $setup port_at]}]] \
    [format %.1f [expr {[dict get $setup required] - [dict get $setup port_at]}]] \
    [format %.1f [dict get $hold slack]] [format %.1f [expr {[dict get $hold data_at] - [dict get $hold port_at]}]] \
    [format %.1f [expr {[dict get $hold required] - [dict get $hold port_at]}]] \
    [format %.1f [dict get $setup library]] [format %.1f [dict get $hold library]] \
    $hold_cells [format %.1f [hold_delay $stages]] [format %.1f [hold_delay $hold_stages]] \
    [join [lmap stage $stages { format %s:%s:%.1f {*}$stage }] ,] \
    [join [lmap stage $hold_stages { format %.1f [lindex $stage 2] }] ,]]
  puts $table [join $line \t]

  # Keep the figures for the summary
  foreach {key value} [list distance $distance early $early late $late setup [dict get $setup slack] \
      hold [dict get $hold slack] hold_cells $hold_cells hold_delay_max [hold_delay $stages] \
      hold_delay_min [hold_delay $hold_stages]] {
    dict lappend summary $key $value
  }
  dict incr leaves [lindex $chain 0]
  if {$bit % 32 == 31} {
    puts "ref_data_capture: [expr {$bit + 1}] of 128 registers measured"
  }
}
close $table

# Report the ranges
foreach key {distance early late setup hold hold_cells hold_delay_max hold_delay_min} {
  set values [lsort -real [dict get $summary $key]]
  puts [format "ref_data_capture: %-14s %7.1f to %7.1f, median %7.1f" $key \
    [lindex $values 0] [lindex $values end] [expr {([lindex $values 63] + [lindex $values 64]) / 2.0}]]
}
dict for {leaf count} $leaves {
  puts "ref_data_capture: $count registers on $leaf"
}

# Report the worst of each check
report_checks -from [get_ports ref_data*] -path_delay max -format full_clock_expanded -digits 4
report_checks -from [get_ports ref_data*] -path_delay min -format full_clock_expanded -digits 4
puts "ref_data_capture: table in $report_dir/ref_data_$corner.tsv"
