# Port timing of the block, flat or from its timing model

set role $::env(HANDOFF_ROLE)
set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set figures_file $::env(HANDOFF_FIGURES)
puts "handoff_check_model: $role timing at $corner in $mode mode"

# Load the routed layout, or a one-instance netlist of the model
# The netlist's ports are copied from the routed netlist, so that the
# constraints find the same names.
if {$role eq "flat"} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_def $::env(HANDOFF_DEF)
  read_spef $::env(HANDOFF_SPEF)
} else {
  set ports {}
  set netlist [open $::env(HANDOFF_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $ports]} {
    error "handoff_check_model: no ports in $::env(HANDOFF_NETLIST)"
  }
  set harness [file rootname $figures_file]_harness.v
  set output [open $harness w]
  puts $output "module fecht_dpd_harness ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $output "  [join $port { }];"
  }
  puts $output "  fecht_dpd u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $output "endmodule"
  close $output
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(HANDOFF_MODEL)
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $harness
  link_design fecht_dpd_harness
}

# Read the constraints with ideal clock ports
# Port figures do not depend on the reference pins of the port delays, so
# the search for the mean clock arrival is skipped.
set ::clock_tree_built 0
source $::env(HANDOFF_FLOW)/handoff_constraints.tcl
set_propagated_clock [all_clocks]

# Figures of one port against one clock
# Setup and hold count from the port to the register's check, less the
# clock's latency to that register. Clock-to-output counts from the clock
# port's edge to the output, on paths that start at a register.
proc port_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] 0] arrival]
}

proc input_figure {port clock side} {
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side \
    -group_path_count 20 -endpoint_path_count 1] {
    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} continue
    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [port_arrival $path_end]}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin [sta::time_sta_ui [$path_end margin]]
    if {$side eq "max"} {
      set value [expr {$data + $margin - $latency}]
    } else {
      set value [expr {$latency + $margin - $data}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc output_figure {port clock side} {
  set worst ""
  foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
    -group_path_count 20 -endpoint_path_count 20] {
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    if {[llength [get_ports -quiet [get_full_name $start]]]} continue
    set value [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$worst eq "" || ($side eq "max" && $value > $worst) || ($side eq "min" && $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Whether a port held by case analysis is timed at all
# Flat, that is any path from or to it. In the model it is any arc of the
# cell at that pin other than its wire, counted apart from the constraints,
# so that a model written with the port free fails.
proc static_figure {port} {
  if {$::role eq "flat"} {
    set paths [concat [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 1] \
      [find_timing_paths -to [get_ports $port] -path_delay min_max -group_path_count 1]]
    return [expr {[llength $paths] > 0}]
  }
  set pin [get_pins u_block/$port]
  set arcs 0
  foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
    if {![string match "* wire" [get_property $edge full_name]]} {
      incr arcs
    }
  }
  return [expr {$arcs > 0}]
}

# Measure every named port
set figures {}
foreach {port clock} $::env(HANDOFF_CHECK_PORTS) {
  if {$clock eq "-"} {
    lappend figures [list $port - timed [static_figure $port]]
    continue
  }
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set names {setup max hold min}
    set measure input_figure
  } else {
    set names {clock_to_output_max max clock_to_output_min min}
    set measure output_figure
  }
  foreach {name side} $names {
    set value [$measure $port $clock $side]
    if {$value eq ""} {
      error "handoff_check_model: no $side path between $port and $clock"
    }
    lappend figures [list $port $clock $name $value]
  }
}

if {![llength $figures]} {
  error "handoff_check_model: no ports to measure in HANDOFF_CHECK_PORTS"
}

# Write the flat figures, or compare the model's with them
if {$role eq "flat"} {
  set output [open $figures_file w]
  foreach figure $figures {
    puts $output [join $figure " "]
  }
  close $output
  puts "handoff_check_model: wrote [llength $figures] flat figures to $figures_file"
  exit 0
}

set input [open $::env(HANDOFF_FLAT_FIGURES)]
set flat {}
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line port clock name value
  dict set flat "$port $clock $name" $value
}
close $input
set tolerance $::env(HANDOFF_TOLERANCE)
set failures 0
set output [open $figures_file w]
puts $output [format "%-16s %-10s %-20s %9s %9s %7s %s" port clock figure flat_ps model_ps diff_ps result]
foreach figure $figures {
  lassign $figure port clock name value
  if {![dict exists $flat "$port $clock $name"]} {
    error "handoff_check_model: no flat $name for $port"
  }
  set reference [dict get $flat "$port $clock $name"]
  set difference [expr {$value - $reference}]
  set result PASS
  if {abs($difference) > $tolerance || ($name eq "timed" && $difference != 0)} {
    set result FAIL
    incr failures
  }
  set line [format "%-16s %-10s %-20s %9.2f %9.2f %7.2f %s" $port $clock $name $reference $value $difference $result]
  puts $output $line
  puts "handoff_check_model: $line"
}
close $output
if {$failures} {
  puts "handoff_check_model: FAIL $failures figures at $corner in $mode mode differ by more than $tolerance ps"
  exit 1
}
puts "handoff_check_model: PASS [llength $figures] figures at $corner in $mode mode within $tolerance ps"
