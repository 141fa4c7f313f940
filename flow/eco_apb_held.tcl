# APB held-transfer ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

# Spares of the fix
# Cluster f108 stands beside the bridge's setup gate, and f103 lends the
# second OR2, 8 um from the pslverr register.
set cluster eco_spare_f108
set spares [dict create \
  held      ${cluster}_dff_1 \
  held_inv  ${cluster}_inv_1 \
  replay_n  ${cluster}_nand2_1 \
  penable   ${cluster}_buf_1 \
  held_next ${cluster}_oai21_1 \
  setup     ${cluster}_and2_1 \
  open      ${cluster}_aoi21_1 \
  answer    ${cluster}_nor2_1 \
  pready    ${cluster}_or2_1 \
  pslverr   eco_spare_f103_or2_1]

# Check the start
# Every spare input must still hang on its cluster's tie, and every output
# must be open.
dict for {role name} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name for $role"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "eco: spare $name already drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match eco_spare_*_low [$net getName]])} {
      error "eco: spare $name pin [[$iterm getMTerm] getName] is not on its tie"
    }
  }
}

# Net of an instance pin, as the start has it
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is open"
  }
  return $net
}

# Move an instance pin to a net, and note both nets as touched
set touched [dict create]
proc move_pin {inst_name pin net} {
  global touched
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Follow the edits in the global router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental

# Nets of the bridge that the fix reads
set pclk_leaf [pin_net u_apb.u_bridge.pready\$_DFFE_PP_ CLK]
set penable [pin_net u_apb.u_bridge._242_ A2]
set pending_n [pin_net u_apb.u_bridge.pending\$_DFFE_PP_ QN]
set rst_n [pin_net u_apb.u_bridge._159_ A]
set setup_old [pin_net u_apb.u_bridge._157_ Y]
set pready_next_old [pin_net u_apb.u_bridge.pready\$_DFFE_PP_ D]
set pslverr_next_old [pin_net u_apb.u_bridge.pslverr\$_DFFE_PP_ D]
foreach {name net} [list pclk_leaf $pclk_leaf penable $penable pending_n $pending_n rst_n $rst_n \
    setup_old $setup_old pready_next_old $pready_next_old pslverr_next_old $pslverr_next_old] {
  puts "eco: $name is [$net getName]"
}
if {[$setup_old getITermCount] != 2} {
  error "eco: [$setup_old getName] has other loads than the setup inverter"
}

# Create the new nets
foreach name {penable held_n held replay_n held_next setup answer_n answer pready_next pslverr_next} {
  set net [odb::dbNet_create $block u_apb.u_bridge.eco_$name]
  if {$net eq "NULL"} {
    error "eco: cannot create net u_apb.u_bridge.eco_$name"
  }
  set new($name) $net
}

# Hold the mark: held <= pending | (held & penable)
# The spare flop stores the mark true, so that it pairs with the RTL's
# register. It is clocked from the bridge's own leaf. penable reaches it
# through the cluster's buffer, because the input's hold budget left the
# direct path 5.4 ps of hold at FF in sign-off's timing.
move_pin [dict get $spares penable] A $penable
move_pin [dict get $spares penable] Y $new(penable)
move_pin [dict get $spares held] CLK $pclk_leaf
move_pin [dict get $spares held] D $new(held_next)
move_pin [dict get $spares held] QN $new(held_n)
move_pin [dict get $spares held_inv] A $new(held_n)
move_pin [dict get $spares held_inv] Y $new(held)
move_pin [dict get $spares replay_n] A $new(held)
move_pin [dict get $spares replay_n] B $new(penable)
move_pin [dict get $spares replay_n] Y $new(replay_n)
move_pin [dict get $spares held_next] A1 $pending_n
move_pin [dict get $spares held_next] B $new(replay_n)
move_pin [dict get $spares held_next] Y $new(held_next)

# Open no transfer on a replayed access
move_pin [dict get $spares setup] A $setup_old
move_pin [dict get $spares setup] B $new(replay_n)
move_pin [dict get $spares setup] Y $new(setup)
move_pin u_apb.u_bridge._158_ A $new(setup)

# Answer a replayed access with pslverr
move_pin [dict get $spares open] A1 $rst_n
move_pin [dict get $spares open] A2 $setup_old
move_pin [dict get $spares open] Y $new(answer_n)
move_pin [dict get $spares answer] A $new(replay_n)
move_pin [dict get $spares answer] B $new(answer_n)
move_pin [dict get $spares answer] Y $new(answer)
move_pin [dict get $spares pready] A $pready_next_old
move_pin [dict get $spares pready] B $new(answer)
move_pin [dict get $spares pready] Y $new(pready_next)
move_pin u_apb.u_bridge.pready\$_DFFE_PP_ D $new(pready_next)
move_pin [dict get $spares pslverr] A $pslverr_next_old
move_pin [dict get $spares pslverr] B $new(answer)
move_pin [dict get $spares pslverr] Y $new(pslverr_next)
move_pin u_apb.u_bridge.pslverr\$_DFFE_PP_ D $new(pslverr_next)

# Keep the used logic spares and the tie nets from any later repair
dict for {role name} $spares {
  set inst [$block findInst $name]
  if {![string match *_dff_* $name]} {
    $inst setDoNotTouch 1
  }
}
dict for {name net} $touched {
  if {[string match eco_spare_*_low $name]} {
    $net setDoNotTouch 1
  }
}

# Route the touched nets again
# Every other wire stays as the start has it, and the grid's M8 and M9 are
# above the routing layers.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Write the database for the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
