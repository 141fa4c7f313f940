# Gray pointer bus report

set max_delay_limit 600.0
set spread_limit 100.0
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "gray_report: layout $::env(LAYOUT)"

# Read the cells, both corners and the layout
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC)

# Annotate wires, propagating clocks only once a tree can exist
set spef_ss [expr {[info exists ::env(SPEF_SS)] ? $::env(SPEF_SS) : ""}]
set spef_ff [expr {[info exists ::env(SPEF_FF)] ? $::env(SPEF_FF) : ""}]
if {$spef_ss ne "" && $spef_ff ne ""} {
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
  set_propagated_clock [all_clocks]
  set parasitics "extracted (SPEF), clocks propagated"
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}
puts "gray_report: parasitics $parasitics"

# Find the eight buses and their bits
# Each bus is named by its lane and pointer. The launch register's own clock
# is left out of -to, so only the first synchronizer stage can end a path.
set buses {}
foreach lane {0 1 2 3} {
  foreach pointer {write_gray read_gray} {
    set registers [get_cells "u_lane${lane}.u_buffer.${pointer}*"]
    if {[llength $registers] != 4} {
      puts "gray_report: FAIL u_lane${lane} $pointer has [llength $registers] registers, 4 expected"
      exit 1
    }
    lappend buses [list "lane${lane}_${pointer}" $registers]
  }
}
puts "gray_report: found [llength $buses] buses"

# Measure each bit at each corner
# A path delay counts from the launch edge without clock latency, as
# set_max_delay -ignore_clock_latency does, so the arrival at D is the delay.
set rows {}
set failures 0
foreach bus $buses {
  lassign $bus name registers
  foreach corner {ss ff} {
    set delays {}
    set captures {}
    foreach register $registers {
      set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
      set own_clock [get_property $clock_pin clocks]
      set far_clocks {}
      foreach clock [all_clocks] {
        if {[get_name $clock] ne [get_name $own_clock]} {
          lappend far_clocks $clock
        }
      }
      set ends [find_timing_paths -from $clock_pin -to $far_clocks -scenes $corner \
        -path_delay max -group_path_count 8 -endpoint_path_count 1]
      if {[llength $ends] != 1 || ![$ends is_path_delay]} {
        puts "gray_report: FAIL [get_full_name $register] reaches [llength $ends] far registers, one bounded path expected"
        exit 1
      }
      set points [get_property $ends points]
      lappend delays [get_property [lindex $points end] arrival]
      lappend captures [get_full_name [get_property $ends endpoint]]
    }
    set delays [lsort -real $delays]
    set worst [lindex $delays end]
    set spread [expr {$worst - [lindex $delays 0]}]
    set passed [expr {$worst <= $max_delay_limit && $spread <= $spread_limit}]
    if {!$passed} {
      incr failures
    }
    lappend rows [list $name $corner $worst $spread [expr {$passed ? "ok" : "FAIL"}] [lindex [lsort $captures] 0]]
  }
}

# Write the table as text and CSV
set text [open $report_dir/gray_report.txt w]
set csv [open $report_dir/gray_report.csv w]
puts $text "Gray pointer buses, parasitics: $parasitics"
puts $text "Limits: $max_delay_limit ps largest delay, $spread_limit ps bit-to-bit spread"
puts $text [format "%-18s %-6s %10s %10s  %-6s %s" bus corner delay_ps spread_ps result bit0_capture]
puts $csv "bus,corner,max_delay_ps,spread_ps,result,bit0_capture"
foreach row $rows {
  lassign $row name corner worst spread result capture
  set line [format "%-18s %-6s %10.1f %10.1f  %-6s %s" $name $corner $worst $spread $result $capture]
  puts $line
  puts $text $line
  puts $csv [format "%s,%s,%.1f,%.1f,%s,%s" $name $corner $worst $spread $result $capture]
}
close $text
close $csv
puts "gray_report: wrote $report_dir/gray_report.txt and gray_report.csv"

if {$failures > 0} {
  puts "gray_report: FAIL $failures bus and corner pairs over the limits"
  exit 1
}
puts "gray_report: PASS all [llength $buses] buses at ss and ff"
