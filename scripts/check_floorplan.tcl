# Floorplan and scan check

set stage $::env(CHECK_STAGE)
set layout $::env(LAYOUT)
puts "check_floorplan: $stage layout $layout"
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Report one result
proc result {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Convert database units to microns
proc um {value} {
  expr {double($value) / $::dbu}
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$height / $width}]
result outline [expr {abs($aspect - 1.5) <= 0.03}] [format "core %.2f x %.2f um, aspect %.3f (1.5 wanted)" $width $height $aspect]

# Frozen outline
# The plan's figures at the RTL freeze, in database units.
set frozen_die [list 0 0 [expr {round(198.018 * $dbu)}] [expr {round(295.920 * $dbu)}]]
set frozen_core [list [expr {round(2.16 * $dbu)}] [expr {round(2.16 * $dbu)}] \
  [expr {round(195.858 * $dbu)}] [expr {round(293.760 * $dbu)}]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result "frozen die" [expr {$die_box eq $frozen_die}] \
  "die [lmap value $die_box {um $value}] um, frozen [lmap value $frozen_die {um $value}] um"
result "frozen core" [expr {$core_box eq $frozen_core}] \
  "core [lmap value $core_box {um $value}] um, frozen [lmap value $frozen_core {um $value}] um"

# Sort the instances
set macros {}
set cells {}
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization at the floorplan
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / ($width * $height)}]
set detail [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2)" $utilization $cell_area $tap_area $macro_area]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - 63) <= 1.5}] "$detail, 63% wanted"
} else {
  puts "     utilization            $detail after placement"
}

# Macros inside the core, fixed, apart and turned R0 or MY
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result "macro place" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name at [um [$box xMin]] [um [$box yMin]], [$inst getPlacementStatus]"
  result "macro orient" [expr {[$inst getOrient] in {R0 MY}}] "$name [$inst getOrient]"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      result "macro overlap" 0 "$name overlaps [$other getName]"
    }
  }
}

# Find the space beside a macro edge, and the macro across it
proc across {inst side} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {$side eq "west"} {
    set gap [expr {[$box xMin] - [$core xMin]}]
  } else {
    set gap [expr {[$core xMax] - [$box xMax]}]
  }
  set facing ""
  foreach other $::macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$side eq "west" && [$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] < $gap} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
      set facing $other
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax] && [$other_box xMin] - [$box xMax] < $gap} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      set facing $other
    }
  }
  list [um $gap] $facing
}

# Macro pins face a shared channel of 14 to 15 um, or open rows
# The kit's SRAMs have their pins on the west edge when unturned.
foreach inst $macros {
  set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set back_side [expr {$pin_side eq "east" ? "west" : "east"}]
  lassign [across $inst $pin_side] gap facing
  set partner_faces 0
  if {$facing ne ""} {
    set partner_side [expr {[$facing getOrient] eq "MY" ? "east" : "west"}]
    set partner_faces [expr {$partner_side ne $pin_side}]
  }
  if {$facing ne "" && $partner_faces} {
    result "macro channel" [expr {$gap >= 14 && $gap <= 15}] "[$inst getName] faces [$facing getName] across $gap um"
  } else {
    result "macro channel" [expr {$gap >= 14}] "[$inst getName] pins face $gap um of rows"
  }
  lassign [across $inst $back_side] gap facing
  result "macro back" [expr {$gap == 0 || $gap >= 14}] "[$inst getName] back has $gap um beside it"
}

# Rows keep clear of macros, and pieces under 14 um hold no cells
set halo 0.27
set clear [expr {round($halo * $dbu) - 1}]
set pieces [dict create]
set close_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    if {[$box xMin] < [$macro_box xMax] + $clear && [$macro_box xMin] - $clear < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $clear && [$macro_box yMin] - $clear < [$box yMax]} {
      lappend close_rows [$row getName]
    }
  }
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
result "macro keep-out" [expr {![llength $close_rows]}] "[llength $close_rows] rows within $halo um of a macro [lrange $close_rows 0 2]"
set crowded 0
set narrow_cells 0
foreach inst $cells {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      incr crowded
    }
  }
  if {![dict exists $pieces [$box yMin]]} continue
  foreach piece [dict get $pieces [$box yMin]] {
    lassign $piece low high
    if {[$box xMin] >= $low && [$box xMax] <= $high && [um [expr {$high - $low}]] < 14} {
      incr narrow_cells
    }
  }
}

# Legal placement
if {$stage eq "place"} {
  result "cells off macros" [expr {$crowded == 0}] "$crowded cells overlap a macro"
  result "narrow rows" [expr {$narrow_cells == 0}] "$narrow_cells cells in row pieces under 14 um"
  set legal [expr {![catch {check_placement -verbose} message]}]
  result "legal placement" $legal [expr {$legal ? "check_placement is clean" : $message}]
}

# Edges of the macro rows
set north_bottom [$core yMax]
set north_end [$core xMin]
set south_top [$core yMin]
set south_start [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_end [expr {max($north_end, [$box xMax])}]
  }
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_start [expr {min($south_start, [$box xMin])}]
  }
}

# Pins on the edges that their ports belong to
set pin_faults {}
set pin_count 0
set lane_height {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend pin_faults "$name has no pin"
    continue
  }
  incr pin_count
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {[regexp {^lane([0-3])_} $name -> lane]} {
    set wanted [expr {$edge eq "east"}]
    dict lappend lane_height $lane [um $y]
  } elseif {[regexp {^(ref_|coef_)} $name]} {
    set wanted [expr {$edge eq "west" && $y > $south_top && $y < $north_bottom}]
  } elseif {[regexp {^(p[a-z]+|presetn|irq|release_pulse|scan_\w+)(\[|$)} $name]} {
    set wanted [expr {$edge eq "north" && $x > $north_end}]
  } elseif {$name in {core_clk core_rst_n}} {
    set wanted [expr {$edge eq "south" && $x < $south_start}]
  } else {
    set wanted 0
  }
  if {!$wanted} {
    lappend pin_faults "$name on the $edge edge at [um $x] [um $y]"
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    lappend pin_faults "$name on $layer"
  }
}
result "pin sides" [expr {![llength $pin_faults]}] "$pin_count pins; [lrange $pin_faults 0 4]"

# Lanes in order, lane 0 northmost
set order [lsort -integer [dict keys $lane_height]]
set heights [lmap lane $order {
  expr {[tcl::mathop::+ {*}[dict get $lane_height $lane]] / [llength [dict get $lane_height $lane]]}
}]
result "lane order" [expr {[llength $heights] < 2 || $heights eq [lsort -real -decreasing $heights]}] \
  "mean heights [lmap height $heights {format %.1f $height}] um"

# Routing layers of the flow, signal on M1 to M7
set settings [read [open $::env(FLOW_SETTINGS)]]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set value ""
  regexp -line "^\\s*export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> value
  dict set layers $variable $value
}
result "routing layers" [expr {[dict get $layers MIN_ROUTING_LAYER] in {M1 M2} && [dict get $layers MAX_ROUTING_LAYER] eq "M7"}] \
  "signal [dict get $layers MIN_ROUTING_LAYER] to [dict get $layers MAX_ROUTING_LAYER], M7 at most"
set high_wires 0
set in_nets 0
set def [open $layout]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line]} {
    incr high_wires
  }
}
close $def
result "signal wires" [expr {$high_wires == 0}] "$high_wires signal wire lines above M7"

# Supply pins on the M9 straps
set supply_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
result "supply pins" [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers]"

# Scan flops in place of plain ones
# The spare flops stay out of the chains.
set plain 0
set scan 0
set loose 0
set spares 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match eco_spare_* [$inst getName]]} {
    if {[regexp {^(DFF|SDF)} $master]} {
      incr spares
    }
  } elseif {[regexp {^DFF[HL]QNx[1-3]_} $master]} {
    incr plain
  } elseif {[regexp {^SDF[HL]x[1-4]_} $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr loose
      }
    }
  }
}
result "scan flops" [expr {$plain == 0 && $scan > 0 && $loose == 0}] \
  "$scan scan flops, $plain plain flops with a scan twin, $loose loose SE or SI pins, $spares spare flops"

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
