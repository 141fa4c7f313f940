# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock, as the constraints time them
set chain_clocks {
  core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  lane0_clk lane1_clk lane2_clk lane3_clk pclk
}

# Find the clock port behind a clock pin
# Buffers, inverters and clock gates are passed, so that a gated flop counts
# in its gate's domain.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $chain_clocks} {
    error "scan_stitch: [$inst getName] is clocked from '$port', which no chain serves"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# Share the chains out by flop count
# Every clock gets one chain, and each further chain goes to the clock whose
# chains are longest, so that shift time is as short as the split allows. The
# result must match the chain clocks above, which the constraints assume.
set counts [dict create]
foreach clock [dict keys $flops] {
  dict set counts $clock 1
}
for {set spare [expr {16 - [dict size $flops]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set most 0.0
  dict for {clock count} $counts {
    set length [expr {double([llength [dict get $flops $clock]]) / $count}]
    if {$length > $most} {
      set longest $clock
      set most $length
    }
  }
  dict incr counts $longest
}
dict for {clock count} $counts {
  set planned [llength [lsearch -all $chain_clocks $clock]]
  puts [format "Scan: %-9s %6d flops, %2d chains (%d planned)" $clock [llength [dict get $flops $clock]] $count $planned]
  if {$count != $planned} {
    error "scan_stitch: $clock needs $count chains and the constraints give it $planned"
  }
}

# Order flops in a snake from south to north
# Rows of the snake are about two flop pitches tall and run east and west in
# turn.
proc snake {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set pitch [expr {sqrt(double($width) * $height / [llength $members])}]
  set band [expr {max(1, int(2 * $pitch))}]
  set low [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {($y - $low) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Tell whether a flop belongs to a synchronizer
proc synchronizer {inst} {
  regexp {_sync\.(stage|retime)\\?\[} [$inst getName]
}

# Cut each clock's flops into strips, one chain a strip
# A chain runs south down the west half of its strip and back north up the
# east half, so that both of its ends lie at the north, where the scan pins
# are.
set chains [dict create]
dict for {clock members} $flops {
  set by_x [lsort -integer -index 1 $members]
  set count [dict get $counts $clock]
  set length [llength $by_x]
  for {set piece 0} {$piece < $count} {incr piece} {
    set strip [lrange $by_x [expr {$piece * $length / $count}] [expr {($piece + 1) * $length / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set chain [concat [lreverse [snake [lrange $strip 0 $half-1]]] [snake [lrange $strip $half end]]]

    # End no chain on a synchronizer's first stage
    # A chain that would end on any synchronizer flop takes the nearest
    # earlier flop outside one as its last.
    set end [expr {[llength $chain] - 1}]
    for {set at $end} {$at >= 0 && [synchronizer [lindex $chain $at]]} {incr at -1} {}
    if {$at < 0} {
      error "scan_stitch: chain of $clock holds only synchronizer flops"
    }
    if {$at != $end} {
      set moved [lindex $chain $at]
      set chain [linsert [lreplace $chain $at $at] end $moved]
    }
    dict set chains [lindex [lsearch -all -exact $chain_clocks $clock] $piece] $chain
  }
}

# Remove the tie cell from a scan output
proc free_output {term} {
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

# Place a new buffer beside a port's pin
proc port_buffer {term name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so each flop passes its data on inverted. A chain of N
# flops delivers scan_in at scan_out inverted N times.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  set clock [lindex $chain_clocks $index]

  # Buffer the input port
  set term [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer $term "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$term getNet]
  set source [odb::dbNet_create $block "scan_chain_$index"]
  [$buffer findITerm Y] connect $source

  # Link the flops by location
  set wire 0
  set previous ""
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }

  # Drive the output port from the last flop through a buffer
  set term [$block findBTerm "scan_out\[$index\]"]
  set output [free_output $term]
  set buffer [port_buffer $term "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output

  puts [format "Scan: chain %2d on %-9s %5d flops, %6.0f um, ends on %s" $index $clock [llength $chain] \
    [expr {double($wire) / $dbu}] [[lindex $chain end] getName]]
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report
