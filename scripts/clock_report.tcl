# Clock tree skew and insertion delay

set skew_limit 60.0
set insertion_limit 380.0
set corner [string tolower $::env(CORNER)]
set mode $::env(SIGNOFF_MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "clock_report: layout $::env(LAYOUT), mode $mode, corner $corner"

# Read the cells of this corner and the layout
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC)

# Annotate wires and propagate the clocks
set spef [expr {[info exists ::env(SPEF_[string toupper $corner])] ? $::env(SPEF_[string toupper $corner]) : ""}]
if {$spef ne ""} {
  read_spef $spef
  puts "clock_report: parasitics extracted (SPEF)"
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  puts "clock_report: parasitics placement estimates"
}
set_propagated_clock [all_clocks]

# Free the scan enable before measuring shift mode
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1
# (make icg-probe), although the cell's rising CLK to GCLK arc has no
# condition. With SE free the rising arrivals are those of that same arc.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_report: scan_en left free, so the gated branches are measured"
}

# Find the slew limit on clock paths, if the constraints set one
set slew_limit ""
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path} $line]} {
    regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> slew_limit
  }
}
close $sdc

# Collect the SRAM clock pins once
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}

puts "clock_report: [llength $macro_clock_pins] SRAM clock pins"

# Measure every domain from its port to each register and SRAM clock pin
set csv [open $report_dir/clock_${mode}_${corner}.csv w]
puts $csv "clock,mode,corner,sinks,insertion_ps,skew_ps,port_net_sinks,unreached,result"
set failures 0
set branch_clock core_clk
set branch_sinks [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $macro_clock_pins {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $name && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    puts "clock_report: FAIL $name reaches no register"
    incr failures
    continue
  }

  # A sink on the port's own net has no buffer above it
  set port_net_sinks 0
  foreach port [get_property $clock sources] {
    foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
      if {[lsearch -exact $sinks $pin] >= 0} {
        incr port_net_sinks
      }
    }
  }

  # A sink that the clock does not reach has an infinite arrival
  set arrivals {}
  set unreached 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      lappend arrivals $arrival
    } else {
      set arrival ""
      incr unreached
    }
    if {$name eq $branch_clock} {
      dict set branch_sinks [get_full_name $pin] $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set insertion [expr {[llength $arrivals] ? [lindex $arrivals end] : 0.0}]
  set skew [expr {[llength $arrivals] ? $insertion - [lindex $arrivals 0] : 0.0}]
  if {$port_net_sinks > 0} {
    set result "FAIL no clock tree"
  } elseif {$unreached > 0} {
    set result "FAIL $unreached sinks unreached"
  } elseif {$insertion > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
  } else {
    set result ok
  }
  if {$result ne "ok"} {
    incr failures
  }
  puts [format "clock_report: %-10s %6d sinks  insertion %7.1f ps  skew %7.1f ps  %s" \
    $name [llength $sinks] $insertion $skew $result]
  if {$port_net_sinks > 0} {
    puts "clock_report:            $port_net_sinks sinks hang on the port net"
  }
  if {$unreached > 0} {
    puts "clock_report:            $unreached sinks get no clock arrival"
  }
  puts $csv [format "%s,%s,%s,%d,%.1f,%.1f,%d,%d,%s" $name $mode $corner [llength $sinks] \
    $insertion $skew $port_net_sinks $unreached $result]
}
close $csv

# Give the count, least, mean and largest of the reached arrivals
proc arrival_range {arrivals} {
  set values [lsort -real [lsearch -all -inline -not -exact $arrivals ""]]
  if {[llength $values] == 0} {
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Write one branch against the domain mean
proc branch_line {kind branch sinks sram_pins arrivals} {
  global csv mode corner branch_clock domain_mean failures
  set range [arrival_range $arrivals]
  set unreached [llength [lsearch -all -exact $arrivals ""]]
  if {$sinks == 0} {
    set result "FAIL no sinks"
  } elseif {[llength $range] == 0} {
    set result "FAIL no arrival"
  } else {
    set result ok
  }
  if {$result eq "ok"} {
    lassign $range count least mean largest
    set offset [expr {$mean - $domain_mean}]
    puts [format "clock_report: %-8s %-48s %5d sinks %2d SRAM  arrival %6.1f / %6.1f / %6.1f ps  mean %+6.1f ps from the domain" \
      $kind $branch $sinks $sram_pins $least $mean $largest $offset]
    if {$unreached > 0} {
      puts "clock_report:          $unreached of its sinks get no clock arrival"
    }
    puts $csv [format "%s,%s,%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%.1f,%d,ok" $branch_clock $mode $corner $kind $branch \
      $sinks $sram_pins $least $mean $largest $offset $unreached]
  } else {
    puts "clock_report: $result for $kind $branch"
    puts $csv [format "%s,%s,%s,%s,%s,%d,%d,,,,,%d,%s" $branch_clock $mode $corner $kind $branch $sinks $sram_pins \
      $unreached $result]
    incr failures
  }
}

# Open the branch table
set csv [open $report_dir/gated_${mode}_${corner}.csv w]
puts $csv "clock,mode,corner,kind,branch,sinks,sram_pins,min_ps,mean_ps,max_ps,mean_offset_ps,unreached,result"
set domain_range [arrival_range [dict values $branch_sinks]]
if {[llength $domain_range] == 0} {
  puts "clock_report: FAIL $branch_clock has no sink arrival, so its branches are not measured"
  incr failures
  set domain_mean 0.0
} else {
  set domain_mean [lindex $domain_range 2]
  puts [format "clock_report: %s mean arrival %.1f ps over %d registers and SRAM clock pins" \
    $branch_clock $domain_mean [lindex $domain_range 0]]
}

# Find the clock gates of the layout
set gate_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set clocks [lmap clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] { get_name $clock }]
  dict set gate_cells [get_full_name $cell] $clocks
}
set gates {}
dict for {gate clocks} $gate_cells {
  if {[llength $clocks] == 0} {
    puts "clock_report: FAIL clock gate $gate gets no clock"
    incr failures
  } elseif {[lsearch -exact $clocks $branch_clock] >= 0} {
    lappend gates $gate
  } else {
    puts "clock_report: clock gate $gate is on [join $clocks {, }], not measured"
  }
}
puts "clock_report: [llength $gates] clock gates on $branch_clock"
if {[llength $gates] == 0} {
  puts "clock_report: FAIL no clock gate on $branch_clock"
  incr failures
}

# Check that every named gate is there
set named_gates [expr {[info exists ::env(CLOCK_GATES)] ? $::env(CLOCK_GATES) : ""}]
foreach pattern $named_gates {
  if {[llength [lsearch -all -glob $gates $pattern]] == 0} {
    puts "clock_report: FAIL no clock gate on $branch_clock matches $pattern"
    incr failures
  }
}

# Collect the sinks below a gate, down to the next gate
# A load that is neither a sink, a gate nor a buffer or inverter would leave
# the count short, so it fails the branch.
proc gated_sinks {gate} {
  global branch_sinks gate_cells
  set sinks {}
  set strays {}
  set outputs [list [get_pins $gate/GCLK]]
  while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[dict exists $gate_cells [get_full_name $cell]]} {
        continue
      } elseif {[dict exists $branch_sinks [get_full_name $pin]]} {
        lappend sinks [get_full_name $pin]
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend strays [get_full_name $pin]
      }
    }
  }
  return [list $sinks $strays]
}

# Measure each gated branch
set macro_pin_names [lmap pin $macro_clock_pins { get_full_name $pin }]
foreach gate $gates {
  lassign [gated_sinks $gate] sinks strays
  if {[llength $strays] > 0} {
    puts "clock_report: FAIL gate $gate drives [llength $strays] other clock loads, first [lindex $strays 0]"
    incr failures
  }
  set sram_pins 0
  foreach pin $sinks {
    if {$pin in $macro_pin_names} {
      incr sram_pins
    }
  }
  branch_line gate $gate [llength $sinks] $sram_pins [lmap pin $sinks { dict get $branch_sinks $pin }]
}

# Find the register that captures a reference input
proc capture_clock_pin {port_name} {
  global branch_sinks
  set port [get_ports -quiet $port_name]
  if {[llength $port] == 0} {
    return "no port $port_name"
  }
  set data_pins {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins $pin
    }
  }
  if {[llength $data_pins] != 1} {
    return "$port_name reaches [llength $data_pins] register inputs"
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $data_pins]] {
    if {[dict exists $branch_sinks [get_full_name $pin]]} {
      return [get_full_name $pin]
    }
  }
  return "the register of $port_name has no $branch_clock clock pin"
}

# Measure the reference capture registers
set reference_data [expr {[info exists ::env(REF_DATA_PORT)] ? $::env(REF_DATA_PORT) : "ref_data"}]
set data_ports {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend data_ports "$reference_data\[$bit\]"
}
foreach {branch ports} [list $reference_data $data_ports ref_valid ref_valid] {
  set pins {}
  set missing {}
  foreach port $ports {
    set pin [capture_clock_pin $port]
    if {[dict exists $branch_sinks $pin]} {
      lappend pins $pin
    } else {
      lappend missing $pin
    }
  }
  if {[llength $missing] > 0} {
    puts "clock_report: FAIL [llength $missing] of [llength $ports] $branch capture registers not found, first: [lindex $missing 0]"
    puts $csv [format "%s,%s,%s,capture,%s,%d,0,,,,,,FAIL %d not found" $branch_clock $mode $corner $branch \
      [llength $pins] [llength $missing]]
    incr failures
    continue
  }
  branch_line capture $branch [llength $pins] 0 [lmap pin $pins { dict get $branch_sinks $pin }]
}
close $csv

# Read the slew at every pin of the clock network
if {$slew_limit eq ""} {
  puts "clock_report: the constraints set no clock-path slew limit, so slew is not read"
} else {
  set over 0
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
  }
  puts [format "clock_report: clock-path slew worst %.1f ps, limit %s ps, %d pins over" $worst $slew_limit $over]
  if {$over > 0} {
    incr failures
  }
}

if {$failures > 0} {
  puts "clock_report: FAIL $failures items in mode $mode at $corner"
  exit 1
}
puts "clock_report: PASS mode $mode at $corner"
