# Threshold voltage report

# Count the logic cells of each threshold voltage
# Fill, decap and tap cells carry no logic and are left out.
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Cells in %-4s %7d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
