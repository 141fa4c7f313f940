# Setup slack at the clock gates' enables and the macros' ce pins

set mode $::env(SIGNOFF_MODE)
puts "gate_enable_slack: layout $::env(LAYOUT), mode $mode, SS"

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
  puts "gate_enable_slack: FAIL no SPEF_SS given"
  exit 1
}
read_spef $::env(SPEF_SS)
set_propagated_clock [all_clocks]

# Free the scan enable in shift mode, as the clock report does
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Collect every gate's ENA pin and every macro's ce_in pin
set gate_pins {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gate_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == ENA"]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == ce_in"]
  }
}
if {[llength $gate_pins] == 0 || [llength $macro_pins] == 0} {
  puts "gate_enable_slack: FAIL found [llength $gate_pins] gate enables and [llength $macro_pins] macro ce pins"
  exit 1
}

# Time the worst path into each pin
set failures 0
set csv [open $::env(REPORT_DIR)/gate_enable_${mode}_ss.csv w]
puts $csv "kind,pin,slack_ps,startpoint"
foreach {kind pins} [list gate $gate_pins macro $macro_pins] {
  set worst ""
  foreach pin $pins {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "gate_enable_slack: FAIL no timed path into [get_full_name $pin]"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    puts $csv [format "%s,%s,%.1f,%s" $kind [get_full_name $pin] $slack [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} {
      puts [format "gate_enable_slack: FAIL %s %.1f ps" [get_full_name $pin] $slack]
      incr failures
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst ne ""} {
    puts [format "gate_enable_slack: %-5s %3d pins  worst %7.1f ps at %s" $kind [llength $pins] $worst $worst_pin]
  }
}
close $csv
if {$failures > 0} {
  puts "gate_enable_slack: FAIL $failures pins in mode $mode"
  exit 1
}
puts "gate_enable_slack: PASS mode $mode"
