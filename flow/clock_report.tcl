# Clock tree report

# Print latency and skew of every clock at each corner
# The timer's latencies carry the 5% derate, early on the first register and
# late on the last. Dividing it out gives the tree's own insertion and skew,
# which the targets of 380 ps and 60 ps are held to.
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text -> early late]} {
      error "clock_report: no latency of $name at the $corner corner"
    }
    set first [expr {$early / 0.95}]
    set last [expr {$late / 1.05}]
    puts [format "Clock %-9s %-4s insertion %5.1f ps, skew %4.1f ps (derated: %5.1f to %5.1f ps)" \
      $name $corner $last [expr {$last - $first}] $early $late]
  }
}
