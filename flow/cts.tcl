# Fecht-DPD clock trees

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its port
# Returns the port, the first clock gate on the way (or none) and whether
# the edge arrives inverted.
proc clock_root {net} {
  set gate ""
  set inversions 0
  while {1} {
    foreach term [$net getBTerms] {
      return [list [$term getName] $gate [expr {$inversions % 2}]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master -> kind]} {
      if {$kind ne "BUF"} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
}

# Take the SRAM clock pins off their clocks
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers around them, so they join the register tree later,
# each under its own clock gate if it has one.
# A macro behind a clock gate of its own comes off with its gate, which
# drives nothing else.
set sram_pins {}
set macro_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate ne "" && [llength [[$pin getNet] getITerms]] == 2} {
      set pin [$gate findITerm CLK]
      incr macro_gates
    }
    dict set sram_pins $pin [clock_root [$pin getNet]]
    $pin disconnect
  }
}
puts "Clock trees: [dict size $sram_pins] SRAM clocks taken off their clocks, $macro_gates of them with their own gate"

# Collect the core_clk register pins, behind the clock gates too
set root_net [[$block findBTerm core_clk] getNet]
set xs {}
set ys {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set loads [list $iterm]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
  }
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
}

# Put the tap in the middle of the registers
set tap_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set tap_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
puts [format "Clock trees: core_clk tap at %.1f %.1f um for %d registers" \
  [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}] [llength $xs]]

# Lay out the trunk from the corner pin to the tap
# It runs north up the root strip and then east along the middle band, with
# a buffer at least every 150 um. M6 and M7 carry that far with about 30 ps
# of wire delay at SS, and more buffers would only add their own delay.
set step [expr {150 * $dbu}]
set points {}
set north [expr {$tap_y - [$core yMin]}]
set count [expr {int(ceil(double($north) / $step))}]
for {set index 0} {$index < $count} {incr index} {
  lappend points [list $pin_x [expr {[$core yMin] + $index * $north / $count}]]
}
set east [expr {$tap_x - $pin_x}]
set count [expr {int(ceil(double($east) / $step))}]
for {set index 0} {$index <= $count} {incr index} {
  lappend points [list [expr {$pin_x + $index * $east / $count}] $tap_y]
}

# Build the trunk and hang every core_clk load on the tap
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set loads [$root_net getITerms]
set source $root_net
set trunk_nets [list [$root_net getName]]
set index 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_master "core_clk_trunk_$index"]
  $buffer setLocation [lindex $point 0] [lindex $point 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block "core_clk_trunk_net_$index"]
  $source setSigType CLOCK
  [$buffer findITerm Y] connect $source
  lappend trunk_nets [$source getName]
  incr index
}
set tap_net $source
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect
detailed_placement
puts "Clock trees: core_clk trunk of [llength $points] buffers to [$tap_net getName]"

# Give the trunk single width and double spacing on M6 and M7
# M7 allows only 0.032, 0.16 and 0.288 um and up, so the trunk keeps the
# layers' own width, and the doubled spacing keeps neighbours from coupling
# into it. The clock layers of global routing put it on M6 and M7.
create_ndr -name clock_trunk -width {M6 *1 M7 *1} -spacing {M6 *2 M7 *2}
foreach name [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net $name
}

# Keep the trunk as built
# The tree builder then starts its balanced tree at the tap, and balances
# the gated branches against the rest.
set_dont_touch [get_cells core_clk_trunk_*]
set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]

# Take the reference capture registers off the tap
# They get a branch of their own once the tree is built.
set capture_pins {}
foreach inst [$block getInsts] {
  if {[string match {ref_data_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $tap_net} {
      error "cts: [$inst getName] is not on the core_clk tap"
    }
    $pin disconnect
    lappend capture_pins $pin
  }
}
if {[llength $capture_pins] != 128} {
  error "cts: [llength $capture_pins] reference capture registers, not 128"
}
puts "Clock trees: [llength $capture_pins] reference capture registers taken off the tap"

# Give the read hold and present set gates the strength of a clock buffer
# Their branches of 36 to 1,152 registers hang below the gate's own delay,
# and behind the RTL's ICGx1 they arrived up to 28 ps after the mean at SS,
# where the older gates' large branches are balanced within a few ps.
set strong_gate [$db findMaster ICGx8DC_ASAP7_75t_SL]
set strong_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {\.u_(hold|present)_gate\.} [$inst getName]]} {
    $inst swapMaster $strong_gate
    incr strong_gates
  }
}
puts "Clock trees: $strong_gates read hold and present set gates sized to [$strong_gate getName]"

# Build every tree from SLVT buffers, with 15 ps of the skew target left
# With LVT buffers core_clk took about 390 ps at SS, over its 380 ps target.
# The tree's few hundred buffers add under one point to the SLVT share.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -max_skew 45 -buf_list $tree_buffers

# Find the driver of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no driver"
}

# Find the output pin that drives a net
# A small gated branch can hang straight on its gate's GCLK.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$net getName] has no driver"
}

# Find the leaf net whose driver stands nearest a pin
proc nearest_leaf {pin leaves} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net [dict keys $leaves] {
    lassign [[driver_pin $net] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  return $nearest
}

# Read the late arrival of core_clk at a pin at the slow corner
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 1 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "cts: no arrival of core_clk at $pin"
  }
  return $late
}

# Hang each SRAM clock on the register tree
# The macro's own gate, or a buffer where it has none, stands at its pin and
# is driven from the tree net behind the same upper gate that clocks the
# macro nearest the mean arrival at the registers. The pins of the north row
# lie at the top edge, far from any leaf, so the wire there costs about a
# level.
estimate_parasitics -placement
set counts [dict create]
foreach inst [$block getInsts] {
  # The capture registers, off the tree until their branch is built, have no clock net
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr counts $net
    }
  }
}
set leaves [dict create]
dict for {net count} $counts {
  lassign [clock_root $net] port gate inverted
  if {$port eq "core_clk" && !$inverted} {
    dict set leaves $net [list $count $gate]
  }
}
set sum 0.0
set registers 0
dict for {net leaf} $leaves {
  lassign $leaf count gate
  set output [driver_pin $net]
  set sum [expr {$sum + $count * [late_arrival [[$output getInst] getName]/[[$output getMTerm] getName]]}]
  incr registers $count
}
set target [expr {$sum / $registers}]
puts [format "Clock trees: mean late arrival at the leaf buffers %.1f ps" $target]

# Give the reference capture registers a branch of their own
# These are the ref_data registers, which placement puts in a column by
# the pins. ref_valid's register lies among the logic that it feeds and
# stays on the tree. Left to the tree builder, the ref_data registers hung below a buffer whose net also drove
# four SRAM clock buffers, and arrived about 11 ps (SS) and 18 ps (FF) after
# the mean, for which hold repair padded their input paths. The branch is a
# driver and one leaf buffer for each group of about 16 nearby registers,
# hung from the tree net and driver size that clock them nearest the mean.
proc centre_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    lassign [$item getAvgXY] found item_x item_y
    set x [expr {$x + $item_x}]
    set y [expr {$y + $item_y}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Group the registers by strips of height, then by position along each strip
set by_y [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $capture_pins]
set strips 3
set groups {}
set per_strip [expr {int(ceil([llength $by_y] / double($strips)))}]
for {set first 0} {$first < [llength $by_y]} {incr first $per_strip} {
  set strip [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [lrange $by_y $first [expr {$first + $per_strip - 1}]]]
  set parts [expr {int(ceil([llength $strip] / 16.0))}]
  set size [expr {int(ceil([llength $strip] / double($parts)))}]
  for {set part 0} {$part < [llength $strip]} {incr part $size} {
    lappend groups [lrange $strip $part [expr {$part + $size - 1}]]
  }
}

# Place a leaf buffer at the middle of each group
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set branch_net [odb::dbNet_create $block capture_clock]
$branch_net setSigType CLOCK
set capture_leaves {}
set index 0
foreach group $groups {
  set buffer [odb::dbInst_create $block $leaf_master "capture_clock_leaf_$index"]
  $buffer setLocation {*}[centre_of $group]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch_net
  set net [odb::dbNet_create $block "capture_clock_leaf_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $group {
    $pin connect $net
  }
  lappend capture_leaves [list $buffer [llength $group]]
  incr index
}
set branch [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] capture_clock_branch]
$branch setLocation {*}[centre_of [lmap leaf $capture_leaves {[lindex $leaf 0] findITerm A}]]
$branch setPlacementStatus PLACED
[$branch findITerm Y] connect $branch_net

# Read the registers' mean late arrival against the tree's
proc capture_error {} {
  upvar capture_leaves capture_leaves target target
  estimate_parasitics -placement
  set sum 0.0
  set registers 0
  foreach leaf $capture_leaves {
    lassign $leaf buffer count
    set sum [expr {$sum + $count * [late_arrival [$buffer getName]/Y]}]
    incr registers $count
  }
  return [expr {$sum / $registers - $target}]
}

# Hang the leaf buffers on a tree net, through the branch driver or straight
proc hang_capture {source size} {
  upvar branch branch branch_net branch_net capture_leaves capture_leaves db db
  foreach pin [list [$branch findITerm A] {*}[lmap leaf $capture_leaves {[lindex $leaf 0] findITerm A}]] {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
  }
  if {$size eq "none"} {
    foreach leaf $capture_leaves {
      [[lindex $leaf 0] findITerm A] connect $source
    }
  } else {
    $branch swapMaster [$db findMaster $size]
    [$branch findITerm A] connect $source
    foreach leaf $capture_leaves {
      [[lindex $leaf 0] findITerm A] connect $branch_net
    }
  }
}

# Try every upper net of the ungated tree, each with every driver size and
# with no driver
# The nets within 120 um of the registers at the west edge all clocked
# them 10 ps late or more, so the far nets nearer the tap are tried too.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && [$inst getName] ne [[driver $tap_net] getName]} continue
  set net [[$inst findITerm Y] getNet]
  if {[dict exists $leaves $net]} continue
  lassign [clock_root $net] port gate inverted
  if {$port ne "core_clk" || $gate ne "" || $inverted} continue
  lappend candidates $net
}
set best ""
foreach net $candidates {
  foreach size {none BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
    hang_capture $net $size
    set error [capture_error]
    if {$best eq "" || abs($error) < abs([lindex $best 2])} {
      set best [list $net $size $error]
    }
  }
}
if {$best eq ""} {
  error "cts: no tree net near the reference capture registers"
}
lassign $best capture_source size error
hang_capture $capture_source $size
if {$size eq "none"} {
  odb::dbInst_destroy $branch
  odb::dbNet_destroy $branch_net
}
puts [format "Clock trees: %d reference capture registers on %d leaves, driver %s, from %s, %+.1f ps from the mean (%d nets tried)" \
  [llength $capture_pins] [llength $capture_leaves] $size [$capture_source getName] $error [llength $candidates]]
set sram_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set macro_gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set slower_gate_masters {}
foreach name {ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_R} {
  lappend slower_gate_masters [$db findMaster $name]
}
set delay_masters [list [$db findMaster BUFx4f_ASAP7_75t_SL] [$db findMaster BUFx2_ASAP7_75t_SL]]
set index 0

# Find the tree nets that an SRAM clock can hang on, each with its gate
# A net driven by a tree buffer qualifies, except those of the trunk, the
# capture branch and the other SRAM clocks.
set macro_reach [expr {120 * $dbu}]
set tree_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set tree_driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tree_driver [$iterm getInst]
    }
  }
  if {$tree_driver eq "" || ![regexp {^BUF} [[$tree_driver getMaster] getName]]} continue
  if {[regexp {^(core_clk_trunk_|sram_clock_buffer_|capture_clock_)} [$tree_driver getName]]} continue
  set root [clock_root $net]
  if {[lindex $root 0] eq "core_clk" && ![lindex $root 2]} {
    dict set tree_nets $net [lindex $root 1]
  }
}
set capture_nets [list $capture_source [[[driver $capture_source] findITerm A] getNet]]
puts "Clock trees: [dict size $tree_nets] tree nets that an SRAM clock can hang on"
dict for {pin root} $sram_pins {
  lassign $root port gate inverted
  if {$port ne "core_clk" || $inverted} {
    error "cts: [[$pin getInst] getName] is clocked from '$root', not from core_clk"
  }
  # Find the macro and its pin, through its own gate if it has one
  set macro_gate ""
  set macro_pin $pin
  if {![[[$pin getInst] getMaster] isBlock]} {
    set macro_gate [$pin getInst]
    set gated_net [[$macro_gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin $iterm
      }
    }
  }
  set macro [$macro_pin getInst]
  lassign [$macro_pin getAvgXY] found x y
  set side [expr {$x < ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2 ? -1 : 1}]

  # Give a macro's own gate the strength of a clock buffer, beside the pin
  # The RTL's ICGx1 took about 60 ps at SS to drive a BUFx16f at the pin,
  # and two macros arrived 39 and 42 ps after the mean however high they
  # hung. An ICGx8DC drives the pin's 25 fF on its own in about 30 ps.
  if {$macro_gate ne ""} {
    $macro_gate swapMaster $macro_gate_master
    [[$macro_gate findITerm GCLK] getNet] setSigType CLOCK
    $macro_gate setLocation [expr {$x + $side * $dbu}] $y
    $macro_gate setPlacementStatus PLACED
    set hang $pin
  } else {
    set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$index"]
    $buffer setLocation [expr {$x + $side * $dbu}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $macro_pin disconnect
    $macro_pin connect $net
    set hang [$buffer findITerm A]
  }

  # Collect the leaf and the levels above it
  set source [nearest_leaf $macro_pin [dict filter $leaves script {net leaf} {expr {[lindex $leaf 1] eq $gate}}]]
  if {$source eq ""} {
    error "cts: no register leaf behind '$gate' for [$macro getName]"
  }
  set candidates {}
  for {set level 0} {$level <= 3} {incr level} {
    lappend candidates $source
    set upper [driver $source]
    if {[string match core_clk_trunk_* [$upper getName]] || ![regexp {^BUF} [[$upper getMaster] getName]]} break
    set source [[$upper findITerm A] getNet]

    # Stop below a clock gate
    # A gate is a weak cell that repair may not size, and a macro buffer
    # hung straight on its output with a long wire slowed every register
    # behind it (186 ps of slew at the solve unit's gate).
    if {![regexp {^BUF} [[[driver $source] getMaster] getName]]} break
  }

  # Add every other tree net behind the same gate whose driver is near
  # With a gate and a buffer in front of the macro, the nearest leaf's own
  # levels left two macros 43 and 47 ps after the mean.
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  dict for {tree_net tree_gate} $tree_nets {
    if {$tree_gate ne $gate || $tree_net in $candidates} continue
    lassign [[[driver $tree_net] findITerm Y] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $macro_reach} {
      lappend candidates $tree_net
    }
  }

  # Keep the candidate that clocks the macro nearest the mean
  # The net that drives the reference capture branch, and the net above it,
  # are left out, so that no macro moves the branch after it was chosen.
  set best ""
  set early {}
  foreach source $candidates {
    if {$source in $capture_nets} continue
    $hang disconnect
    $hang connect $source
    estimate_parasitics -placement
    set error [expr {[late_arrival [$macro getName]/clk] - $target}]
    if {$error < 0} {
      lappend early [list $error $source]
    }
    if {$best eq "" || abs($error) < abs($best)} {
      set best $error
      set best_source $source
    }
  }

  # Try slower gates and delay buffers on the nets that clock the macro early
  # Where few tree nets lie near a macro, the nearest arrivals can be 30 ps
  # or more to either side of the mean. A slower gate, a delay buffer beside
  # the gate, or both, on an early net can land nearer it. Only gates that
  # drive the pin at under 60 ps of slew at TT are tried.
  set best_master $macro_gate_master
  set best_delay ""
  if {$macro_gate ne "" && abs($best) > 10.0} {
    set delay_net [odb::dbNet_create $block "sram_gate_delay_net_$index"]
    $delay_net setSigType CLOCK
    foreach entry [lrange [lsort -real -decreasing -index 0 $early] 0 5] {
      set source [lindex $entry 1]
      foreach delay_master [concat [list ""] $delay_masters] {
        $hang disconnect
        if {$delay_master eq ""} {
          $hang connect $source
        } else {
          set delay [odb::dbInst_create $block $delay_master "sram_gate_delay_$index"]
          $delay setLocation [expr {$x + $side * 2 * $dbu}] $y
          $delay setPlacementStatus PLACED
          [$delay findITerm A] connect $source
          [$delay findITerm Y] connect $delay_net
          $hang connect $delay_net
        }
        foreach master [concat [list $macro_gate_master] $slower_gate_masters] {
          $macro_gate swapMaster $master
          estimate_parasitics -placement
          set error [expr {[late_arrival [$macro getName]/clk] - $target}]
          if {abs($error) < abs($best)} {
            set best $error
            set best_source $source
            set best_master $master
            set best_delay $delay_master
          }
        }
        if {$delay_master ne ""} {
          odb::dbInst_destroy $delay
        }
      }
    }
    $macro_gate swapMaster $best_master
    $hang disconnect
    if {$best_delay ne ""} {
      set delay [odb::dbInst_create $block $best_delay "sram_gate_delay_$index"]
      $delay setLocation [expr {$x + $side * 2 * $dbu}] $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $best_source
      [$delay findITerm Y] connect $delay_net
      set best_source $delay_net
    } else {
      odb::dbNet_destroy $delay_net
    }
  }
  $hang disconnect
  $hang connect $best_source
  estimate_parasitics -placement
  set hang_pin [[$hang getInst] getName]/[[$hang getMTerm] getName]
  puts [format "Clock trees: %s clocked from %s through %s, %+.1f ps from the mean (%d nets tried; %.1f ps at the driver, %.1f ps at %s)" \
    [$macro getName] [$best_source getName] [[[$hang getInst] getMaster] getName] $best [llength $candidates] \
    [late_arrival [[driver $best_source] getName]/Y] [late_arrival $hang_pin] $hang_pin]
  incr index
}

# Even out the trees by the timer, where the router has a step for it
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}
global_connect
detailed_placement
estimate_parasitics -placement

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(FECHT_SDC)
estimate_parasitics -placement
source $::env(FECHT_FLOW)clock_report.tcl
source $::env(FECHT_FLOW)slack_report.tcl

# Leave the reference input paths to the routed hold repair
# Hold cells placed here and at global routing, on estimated wires, left
# these paths 17.5 to 46.5 ps above the routed aim at FF and cost their setup
# at SS. Their nets are kept from both repairs and freed again before the
# routed one.
source $::env(FECHT_FLOW)reference_inputs.tcl
set reference_nets [reference_input_nets]
foreach net $reference_nets {
  $net setDoNotTouch 1
}
puts "Reference inputs: [llength $reference_nets] nets kept from repair until routing"

# Repair setup, and hold at the fast corner
repair_timing_helper

# Mend the slew that repair's new buffers leave
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Strengthen the whole scan-enable tree
# Case analysis holds scan_en in both modes, so repair sees no slew on its
# nets, and rebuffering left small inverters driving up to 16 scan-enable
# pins at 0.38 ns of slew at SS against the 0.32 ns limit. Every buffer and
# inverter from the scan_en port to the scan-enable pins gets drive 6 at
# least, so that stronger leaves do not slow the levels above them.
set strengthened 0
set front [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)x([0-9p]+)f?_ASAP7_75t_(L|R|SL)$} $master -> kind size vt]} continue
      if {[string map {p .} $size] < 6} {
        set stronger [expr {$kind eq "INV" ? "INVx6_ASAP7_75t_$vt" : "BUFx6f_ASAP7_75t_$vt"}]
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        incr strengthened
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  set front $next
}
puts "Scan enable: $strengthened drivers strengthened"

# Bring the port buffers that repair and the slew mending added to their pins
source $::env(FECHT_FLOW)port_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FECHT_FLOW)clock_report.tcl
source $::env(FECHT_FLOW)slack_report.tcl
source $::env(FECHT_FLOW)vt_report.tcl
report_metrics 4 "cts final"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
