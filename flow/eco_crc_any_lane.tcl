# Deskew CRC error ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

# Spares of the fix
# Cluster f109 stands 2 um from the AND that loads the obs_crc_err register.
set cluster eco_spare_f109
set spares [dict create \
  first_n   ${cluster}_nand2_1 \
  position1 ${cluster}_inv_1 \
  first     ${cluster}_nor2_1]

# Check the spares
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

# Nets of the deskew that the fix reads
set valid_next [pin_net u_deskew.obs_valid\$_DFF_P_ D]
set running_even [pin_net u_deskew.position\[0\]\$_DFF_P_ D]
set position1_n [pin_net u_deskew.position\[1\]\$_DFF_P_ QN]
set done_next [pin_net u_deskew.obs_crc_done\$_DFF_P_ D]
set error_next [pin_net u_deskew.obs_crc_err\$_DFF_P_ D]
foreach {name net} [list valid_next $valid_next running_even $running_even position1_n $position1_n \
    done_next $done_next error_next $error_next] {
  puts "eco: $name is [$net getName]"
}

# Find the AND that loads the obs_crc_err register
# Its inputs must be obs_crc_done's next state and the OR of the four
# crc_err tags, as release 1.2's netlist has them.
set error_and ""
foreach iterm [$error_next getITerms] {
  if {[$iterm isOutputSignal]} {
    set error_and [[$iterm getInst] getName]
  }
}
if {$error_and eq ""} {
  error "eco: [$error_next getName] has no driver"
}
set error_master [[[$block findInst $error_and] getMaster] getName]
if {![string match AND2x* $error_master]} {
  error "eco: $error_and is a $error_master, not an AND2"
}
if {[[pin_net $error_and A] getName] ne [$done_next getName]} {
  error "eco: $error_and/A is not on [$done_next getName]"
}
puts "eco: obs_crc_err's next state comes from $error_and ($error_master), B on [[pin_net $error_and B] getName]"

# Create the new nets
foreach name {first_n position1 first} {
  set net [odb::dbNet_create $block u_deskew.eco_$name]
  if {$net eq "NULL"} {
    error "eco: cannot create net u_deskew.eco_$name"
  }
  set new($name) $net
}

# Build the word's first cycle out of reset
# obs_valid's next state is running, no fault and out of reset, and the
# position[0] register's next state is running with position[0] low.
move_pin [dict get $spares first_n] A $valid_next
move_pin [dict get $spares first_n] B $running_even
move_pin [dict get $spares first_n] Y $new(first_n)
move_pin [dict get $spares position1] A $position1_n
move_pin [dict get $spares position1] Y $new(position1)
move_pin [dict get $spares first] A $new(first_n)
move_pin [dict get $spares first] B $new(position1)
move_pin [dict get $spares first] Y $new(first)

# Pass a CRC error whatever the other lanes' crc_done tags are
move_pin $error_and A $new(first)

# Keep the used spares and the tie nets from any later repair
dict for {role name} $spares {
  [$block findInst $name] setDoNotTouch 1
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
