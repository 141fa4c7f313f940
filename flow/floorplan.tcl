# Fecht-DPD floorplan

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Remove dead logic as the floorplan stage does
# That stage reads this file's DEF, whose components must all still exist.
eliminate_dead_logic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, flops at their scan twin's size
# The scan swap after the floorplan widens every plain flop.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[1-3]_ASAP7_75t_\w+)$} [$master getName] {SDF\1\2} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Use the outline frozen at the RTL freeze
# The plan derives it once from the frozen netlist (63% utilization at 1.5:1,
# heights on the 2.16 um grid), so that a later RTL fix cannot move the
# block's edges or pins. The utilization of this netlist is only reported.
set margin 2.16
set width 193.698
set height 291.600
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% utilization before taps" \
  $cell_area $macro_area $width $height $utilization]
initialize_floorplan -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find each macro by master and wrapper instance
set wrappers {
  ref0 u_ref0_sram ref1 u_ref1_sram obs0 u_obs0_sram obs1 u_obs1_sram
  basis0 u_basis_sram0 basis1 u_basis_sram1 basis2 u_basis_sram2 basis3 u_basis_sram3
  basis4 u_basis_sram4 basis5 u_basis_sram5 basis6 u_basis_sram6 basis7 u_basis_sram7
  gram u_gram factor u_factor ucode u_ucode
}
proc find_macro {master role} {
  set pattern "(^|\\.)[dict get $::wrappers $role]\\.u_macro$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern: $found"
  }
  return [lindex $found 0]
}
set ram_64 fakeram_256x64
set ram_128 fakeram_256x128
set ram_ucode fakeram7_128x64
set ram_width 16.72
set ram_short 42.0
set ram_tall 84.0
set channel 14.85

# Place the north row flush with the north and west edges
# R0 R1 B4 B5 B6 B7 stand in pairs whose pins face a shared channel. The
# west macro of a pair is mirrored so that its pins look east, and pairs
# abut back to back.
set y [expr {$y1 - $ram_tall}]
set x $x0
foreach {west east} {ref0 ref1 basis4 basis5 basis6 basis7} {
  place_macro -macro_name [find_macro $ram_128 $west] -location [list $x $y] -orientation MY -exact
  set x [expr {$x + $ram_width + $channel}]
  place_macro -macro_name [find_macro $ram_128 $east] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $ram_width}]
}
set north_row_end $x

# Place the south row 14.58 um from the west edge
# The strip holds the core_clk root buffers. It is one row piece of at least
# 14 um after the halo, so it gets its taps.
set root_strip 14.58
set y $y0
set x [expr {$x0 + $root_strip}]
foreach {west east} {basis0 basis1 basis2 basis3} {
  place_macro -macro_name [find_macro $ram_128 $west] -location [list $x $y] -orientation MY -exact
  set x [expr {$x + $ram_width + $channel}]
  place_macro -macro_name [find_macro $ram_128 $east] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $ram_width}]
}

# Place the Gram and factor pair beside the solve unit in the middle band
# The west edge keeps 25.92 um of rows for the reference input, the
# coefficient output and the solve unit.
set band_low [expr {$y0 + $ram_tall}]
set band_high [expr {$y1 - $ram_tall}]
set band_gap 10.8
set x [expr {$x0 + 25.92}]
set y [expr {$band_high - $band_gap - $ram_short}]
place_macro -macro_name [find_macro $ram_64 gram] -location [list $x $y] -orientation MY -exact
set x [expr {$x + $ram_width + $channel}]
place_macro -macro_name [find_macro $ram_64 factor] -location [list $x $y] -orientation R0 -exact

# Place the observation pair beside the deskew at the east
# 25.92 um east of the pair hold the deskew and the lane strip.
set x [expr {$x1 - 25.92 - 2 * $ram_width - $channel}]
set y [expr {$band_low + $band_gap}]
place_macro -macro_name [find_macro $ram_64 obs0] -location [list $x $y] -orientation MY -exact
set x [expr {$x + $ram_width + $channel}]
place_macro -macro_name [find_macro $ram_64 obs1] -location [list $x $y] -orientation R0 -exact

# Place the microcode store under B7, by the sequencer
# It hangs under B7, so that it closes no channel and leaves no short rows
# beside it. A gap of 0.432 um (nine M4 tracks, too low for a row) keeps the
# router's way into B7's lowest pin, rd_out[0] at 0.048 um, clear of the
# store's obstruction. Flush, that pin was left with a spacing violation.
set y [expr {$band_high - 0.432 - 21.6}]
place_macro -macro_name [find_macro $ram_ucode ucode] -location [list [expr {$north_row_end - $ram_width}] $y] -orientation R0 -exact

# Check that the macros fit the outline
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < round($x0 * $dbu) || [$box yMin] < round($y0 * $dbu) ||
      [$box xMax] > round($x1 * $dbu) || [$box yMax] > round($y1 * $dbu)} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Block rows narrower than 14 um beside a macro
# Such rows get no taps, so no cell may be placed there. Rows keep 0.27 um
# from a macro, so a neighbour within that height above or below counts.
set halo [expr {round(0.27 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east} {
    if {$side eq "west"} {
      set edge [$box xMin]
      set gap [expr {$edge - round($x0 * $dbu)}]
    } else {
      set edge [$box xMax]
      set gap [expr {round($x1 * $dbu) - $edge}]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] + $halo <= [$box yMin] || [$other_box yMin] - $halo >= [$box yMax]} continue
      if {$side eq "west" && [$other_box xMax] <= $edge} {
        set gap [expr {min($gap, $edge - [$other_box xMax])}]
      }
      if {$side eq "east" && [$other_box xMin] >= $edge} {
        set gap [expr {min($gap, [$other_box xMin] - $edge)}]
      }
    }
    if {$gap > 0 && $gap < 14 * $dbu} {
      set left [expr {$side eq "west" ? $edge - $gap : $edge}]
      create_blockage -region [list [expr {double($left) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double($left + $gap) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      puts "Floorplan: blocked a $side gap of [expr {double($gap) / $dbu}] um beside [$inst getName]"
    }
  }
}

# Spread a list of pins evenly along an edge
proc place_edge {pins side low high layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($high - $low) / [llength $pins]}]
  set at [expr {$low + $step / 2}]
  foreach pin $pins {
    switch $side {
      west { set location [list 0 $at] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
      north { set location [list $at [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $at 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# List a bus's bits from the top down
proc bits {name high} {
  set names {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place the west pins on the middle band
# The reference enters at the north end, next to the reference capture, and
# the coefficient port leaves at the south end.
set west [concat [bits ref_data 127] ref_valid coef_ready coef_valid [bits coef_addr 4] [bits coef_data 35]]
place_edge $west west $band_high $band_low M4

# Place the lanes along the east edge, lane 0 northmost
set east {}
foreach lane {0 1 2 3} {
  set high [bits lane${lane}_data 63]
  lappend east {*}[lrange $high 0 31] lane${lane}_clk lane${lane}_rst_n
  lappend east {*}[lrange $high 32 end] {*}[bits lane${lane}_header 1] lane${lane}_valid
}
place_edge $east east $y1 $y0 M4

# Place the north pins east of the north row, APB at the east end
set north [concat release_pulse scan_en [bits scan_in 15] [bits scan_out 15] pclk presetn \
  [bits paddr 11] psel penable pwrite [bits pwdata 31] [bits prdata 31] pready pslverr irq]
place_edge $north north [expr {$north_row_end + 1.08}] [expr {$x1 - 1.08}] M5

# Place core_clk and its reset at the south-west corner
place_edge {core_clk core_rst_n} south $x0 [expr {$x0 + $root_strip}] M5

# Check that every port has its pin
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
    error "floorplan: port [$term getName] has no pin"
  }
}

write_def $::env(RESULTS_DIR)/fecht_dpd_floorplan.def
