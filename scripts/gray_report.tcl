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
set extracted [expr {$spef_ss ne "" && $spef_ff ne ""}]
if {$extracted} {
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
    lappend buses [list $lane $pointer $registers]
  }
}
puts "gray_report: found [llength $buses] buses"

# Measure each bit at each corner
# The delay is the data arrival as set_max_delay -ignore_clock_latency counts
# it, from the launch register's clock pin to the first stage's D pin. The
# path's own arrival also holds the launch clock's latency, so the spread
# takes that arrival less the capture clock's, and clock skew between the
# bits counts in the spread.
set bit_rows {}
set bus_rows {}
set failures 0
foreach bus $buses {
  lassign $bus lane pointer registers
  foreach corner {ss ff} {
    set delays {}
    set arrivals {}
    foreach register $registers {
      set name [get_full_name $register]
      if {![regexp {\[([0-3])\]} $name -> bit]} {
        puts "gray_report: FAIL no bit index in $name"
        exit 1
      }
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
        puts "gray_report: FAIL $name reaches [llength $ends] far registers, one bounded path expected"
        exit 1
      }
      set delay [expr {[$ends data_arrival_time] * 1e12}]
      set arrival [expr {([[$ends path] arrival] - [[$ends target_clk_path] arrival]) * 1e12}]
      set capture [get_full_name [get_property $ends endpoint]]
      dict set delays $bit $delay
      dict set arrivals $bit $arrival
      lappend bit_rows [list $lane $pointer $corner $bit $delay $arrival $name $capture]
    }
    set by_delay [lsort -real -stride 2 -index 1 $delays]
    lassign [lrange $by_delay end-1 end] worst_bit worst
    set ordered [lsort -real [dict values $arrivals]]
    set spread [expr {[lindex $ordered end] - [lindex $ordered 0]}]
    set passed [expr {$worst <= $max_delay_limit && $spread <= $spread_limit}]
    if {!$passed} {
      incr failures
    }
    set bit_delays [lmap bit {0 1 2 3} {dict get $delays $bit}]
    lappend bus_rows [list $lane $pointer $corner $bit_delays $worst $worst_bit $spread \
      [expr {$passed ? "met" : "FAIL"}]]
  }
}

# Write every bit and every bus as text and CSV
set text [open $report_dir/gray_report.txt w]
set csv [open $report_dir/gray_report_bits.csv w]
puts $text "Gray pointer buses, parasitics: $parasitics"
puts $text "Limits: $max_delay_limit ps largest delay, $spread_limit ps bit-to-bit spread"
puts $text [format "%-6s %-11s %-6s %4s %9s %9s  %s" lane pointer corner bit delay_ps skewed_ps launch_and_capture]
puts $csv "lane,pointer,corner,bit,delay_ps,skewed_arrival_ps,launch,capture"
foreach row $bit_rows {
  lassign $row lane pointer corner bit delay arrival launch capture
  puts $text [format "%-6s %-11s %-6s %4d %9.1f %9.1f  %s -> %s" $lane $pointer $corner $bit $delay $arrival $launch $capture]
  puts $csv [format "%s,%s,%s,%d,%.1f,%.1f,%s,%s" $lane $pointer $corner $bit $delay $arrival $launch $capture]
}
close $csv
puts $text ""
set csv [open $report_dir/gray_report.csv w]
puts $csv "lane,pointer,corner,bit0_ps,bit1_ps,bit2_ps,bit3_ps,max_delay_ps,worst_bit,spread_ps,result"
foreach row $bus_rows {
  lassign $row lane pointer corner bit_delays worst worst_bit spread result
  set line [format "%-6s %-11s %-6s %s  max %6.1f (bit %d)  spread %5.1f  %s" $lane $pointer $corner \
    [join [lmap delay $bit_delays {format %6.1f $delay}]] $worst $worst_bit $spread $result]
  puts "gray_report: $line"
  puts $text $line
  puts $csv [format "%s,%s,%s,%s,%.1f,%d,%.1f,%s" $lane $pointer $corner \
    [join [lmap delay $bit_delays {format %.1f $delay}] ,] $worst $worst_bit $spread $result]
}
close $text
close $csv
puts "gray_report: wrote $report_dir/gray_report.txt, gray_report.csv and gray_report_bits.csv"

# Write the document for chip integration, from extracted wires only
set document [expr {[info exists ::env(GRAY_DOC)] ? $::env(GRAY_DOC) : ""}]
if {$document ne "" && !$extracted} {
  puts "gray_report: no SPEF given, so $document is left as it is"
} elseif {$document ne ""} {
  set run $::env(GRAY_RUN)
  set commit $::env(GRAY_COMMIT)
  if {$run eq "" || $commit eq ""} {
    puts "gray_report: FAIL the document needs GRAY_RUN and GRAY_COMMIT"
    exit 1
  }
  if {[file normalize $spef_ss] ne [file normalize $run/parasitics/SS.spef]
    || [file normalize $spef_ff] ne [file normalize $run/parasitics/FF.spef]} {
    puts "gray_report: FAIL the document takes only the SPEF of sign-off run $run"
    exit 1
  }
  set worst_delay [tcl::mathfunc::max {*}[lmap row $bus_rows {lindex $row 4}]]
  set worst_spread [tcl::mathfunc::max {*}[lmap row $bus_rows {lindex $row 6}]]
  set doc [open $document w]
  puts $doc ".. Generated by make gray-report (scripts/gray_report.tcl). Do not edit by hand."
  puts $doc ""
  puts $doc "Gray pointer timing"
  puts $doc "==================="
  puts $doc ""
  puts $doc "Each lane's elastic buffer passes two 4-bit Gray pointers between its lane"
  puts $doc "clock and ``core_clk``: the write pointer from the lane into three"
  puts $doc "``core_clk`` synchronizer stages, and the read pointer from the core into two"
  puts $doc "lane-clock stages. The specification bounds every bit's delay to"
  puts $doc "[format %.0f $max_delay_limit] ps and the spread between the bits of one bus to\
    [format %.0f $spread_limit] ps."
  puts $doc ""
  puts $doc "This page is generated by ``make gray-report`` from the layout and"
  puts $doc "parasitics of sign-off run ``$run``, made from commit $commit."
  puts $doc "The layout is ``$::env(LAYOUT)``, and the parasitics are"
  puts $doc "``$spef_ss`` (SS, 0.63 V and 100 C) and ``$spef_ff`` (FF),"
  puts $doc "read with the constraints of the ``func`` mode, their 5% derate and"
  puts $doc "propagated clocks."
  puts $doc ""
  puts $doc "A bit's delay runs from the clock pin of its launch register to the D pin"
  puts $doc "of the first synchronizer stage, as the constraints' maximum delay counts"
  puts $doc "it. The spread is the difference between the bits' latest arrivals at their"
  puts $doc "first stages, each taken with its own launch and capture clock latency, so"
  puts $doc "clock skew between the bits is included."
  puts $doc ""
  puts $doc "Results"
  puts $doc "-------"
  puts $doc ""
  puts $doc ".. list-table::"
  puts $doc "   :header-rows: 1"
  puts $doc ""
  foreach heading {Lane Pointer Corner "Bits 0, 1, 2, 3 (ps)" "Largest (ps)" "Worst bit" "Spread (ps)" Result} {
    puts $doc [expr {$heading eq "Lane" ? "   * - $heading" : "     - $heading"}]
  }
  foreach row $bus_rows {
    lassign $row lane pointer corner bit_delays worst worst_bit spread result
    set direction [expr {$pointer eq "write_gray" ? "write, lane to core" : "read, core to lane"}]
    puts $doc "   * - $lane"
    puts $doc "     - $direction"
    puts $doc "     - [string toupper $corner]"
    puts $doc "     - [join [lmap delay $bit_delays {format %.1f $delay}] {, }]"
    puts $doc "     - [format %.1f $worst]"
    puts $doc "     - $worst_bit"
    puts $doc "     - [format %.1f $spread]"
    puts $doc "     - $result"
  }
  puts $doc ""
  if {$failures > 0} {
    puts $doc "$failures of the [llength $bus_rows] bus and corner pairs exceed the limits."
  } else {
    puts $doc "Every bus meets both limits at both corners. The largest delay is"
    puts $doc "[format %.1f $worst_delay] ps and the largest spread [format %.1f $worst_spread] ps."
  }
  close $doc
  puts "gray_report: wrote $document"
}

if {$failures > 0} {
  puts "gray_report: FAIL $failures bus and corner pairs over the limits"
  exit 1
}
puts "gray_report: PASS all [llength $buses] buses at ss and ff"
