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
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $macro_clock_pins {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $name} {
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
      incr unreached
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
