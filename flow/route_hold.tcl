# Routed hold repair

# Extract the routed wires
# Hold repaired against global routes came out up to 23 ps short once the
# wires were extracted, at input ports whose capturing registers sit late on
# the tree. Those last misses are repaired here, on the routed design.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 1

# Hold every placed cell where it stands
set block [ord::get_db_block]
set held {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair hold and place the new buffers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net that meets a new buffer
set touched [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routed hold repair: [dict size $touched] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
