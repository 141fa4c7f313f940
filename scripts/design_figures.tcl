# Utilization and threshold-voltage mix

set slvt_limit 32.0
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "design_figures: layout $::env(LAYOUT)"

# Read the layout
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances by kind and threshold voltage
# Spares are counted apart from the function's cells.
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0 spares 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0 spares 0 LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match eco_spare_* [$inst getName]]} {
    set kind spares
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind cells
    if {[string match *_SL $name]} {
      dict incr count SLVT
    } elseif {[string match *_L $name]} {
      dict incr count LVT
    } elseif {[string match *_R $name]} {
      dict incr count RVT
    } else {
      dict incr count other
    }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}

# Work out the figures
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {[dict get $area cells] + [dict get $area spares] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set cells [dict get $count cells]
if {$cells == 0} {
  puts "design_figures: FAIL no standard cells in the layout"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $count SLVT] / $cells}]
set figures [list \
  [list core_area_um2 [format %.1f $core_area]] \
  [list cell_area_um2 [format %.1f [dict get $area cells]]] \
  [list tap_area_um2 [format %.1f [dict get $area taps]]] \
  [list macro_area_um2 [format %.1f [dict get $area macros]]] \
  [list utilization_pct [format %.2f $utilization]] \
  [list cells $cells] \
  [list lvt_cells [dict get $count LVT]] \
  [list rvt_cells [dict get $count RVT]] \
  [list slvt_cells [dict get $count SLVT]] \
  [list other_cells [dict get $count other]] \
  [list slvt_pct [format %.2f $slvt_share]] \
  [list spare_cells [dict get $count spares]] \
  [list spare_area_um2 [format %.1f [dict get $area spares]]] \
  [list taps [dict get $count taps]] \
  [list macros [dict get $count macros]]]

# Print and write the figures
set csv [open $report_dir/design_figures.csv w]
puts $csv "figure,value"
foreach figure $figures {
  lassign $figure name value
  puts [format "design_figures: %-16s %s" $name $value]
  puts $csv "$name,$value"
}
close $csv
puts "design_figures: wrote $report_dir/design_figures.csv"

if {$slvt_share > $slvt_limit} {
  puts [format "design_figures: FAIL SLVT share %.2f%% over %.0f%%" $slvt_share $slvt_limit]
  exit 1
}
puts [format "design_figures: PASS SLVT share %.2f%% within %.0f%%" $slvt_share $slvt_limit]
