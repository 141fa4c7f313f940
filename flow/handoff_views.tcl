# Block abstract and netlists

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply_layers $::env(HANDOFF_SUPPLY_LAYERS)

# Give every supply pin the straps of each supply layer
# The grid's terminals hold the M9 straps only, and the abstract writer
# takes a supply pin from its terminal, so the M8 straps are added here.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "handoff_views: supply $name has no terminal"
  }
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [[$box getTechLayer] getName]
    }
  }
  foreach layer_name $supply_layers {
    if {$layer_name in $pinned} {
      puts "handoff_views: $name already has pin shapes on $layer_name"
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box getWireShapeType] ne "STRIPE"} continue
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
    if {$count == 0} {
      error "handoff_views: supply $name has no strap on $layer_name"
    }
    $bpin setPlacementStatus FIRM
    puts "handoff_views: $name gets $count straps on $layer_name as pin shapes"
  }
}

# Check that no signal is routed on the supply layers
set max_routing [$block getMaxRoutingLayer]
foreach layer_name $supply_layers {
  set level [[$tech findLayer $layer_name] getRoutingLevel]
  if {$level <= $max_routing} {
    error "handoff_views: signals may be routed on $layer_name (level $level, top routing level $max_routing)"
  }
}

# Write the abstract, then open the supply layers' obstructions
# The writer blocks every occupied layer over the whole die. The supply
# layers hold nothing but the straps, which are pins now, and a top whose
# grid joins a pin inside an obstruction reads as a short.
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.tmp
set input [open $lef.tmp]
set output [open $lef w]
set in_obstruction 0
set skipping 0
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set skipping [expr {$layer_name in $supply_layers}]
    incr dropped $skipping
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $input
close $output
file delete $lef.tmp
if {$dropped != [llength $supply_layers]} {
  error "handoff_views: found $dropped of [llength $supply_layers] supply layers among the obstructions"
}
puts "handoff_views: wrote $lef"

# Find the cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff_views: [llength $physical] cells without signal pins"

# Write the netlists
# The one without supplies leaves out fill, tap and decap cells, as the
# flow's own final netlist does. The one with supplies keeps every cell.
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
