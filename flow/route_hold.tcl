# Routed hold repair

# Time the routed wires at both corners
# The router's extraction reaches its timer only through a SPEF, so the
# file is written and read back. The SDC is then read again, to refer the
# port budgets to the register nearest the mean arrival on the routed tree
# rather than the one that the tree stage chose on placement estimates, and
# the SPEF once more, because the SDC's set_load is timed wrongly until then.
proc time_routed_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(FECHT_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Extract the routed wires
# Hold repaired against global routes came out up to 23 ps short once the
# wires were extracted, at input ports whose capturing registers sit late on
# the tree. Those last misses are repaired here, on the routed design.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
time_routed_wires $spef
report_worst_slack -min -digits 1

# Free the reference input paths for this repair
# The tree and global-route stages kept them, so that their hold is
# repaired only on the routed wires.
source $::env(FECHT_FLOW)reference_inputs.tcl
set reference_nets [reference_input_nets]
foreach net $reference_nets {
  $net setDoNotTouch 0
}
puts "Reference inputs: [llength $reference_nets] nets freed for the routed repair"

# Recover setup by threshold swaps
# A swap keeps the cell's footprint and pins, so no wire changes. The spare
# cells took about 3 ps of setup slack at SS from the placement that the
# block had without them.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint
report_worst_slack -max -digits 1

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
# The routing stage does not set the flow's barred cells, so they are set
# above, to keep the weak xp hold cells out as every other repair does.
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
time_routed_wires $spef
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
