# Scan flop swap

# Swap every plain flop for its scan twin
# The twin has more pins, which swapMaster refuses, so each flop is made
# again under its own name. It keeps D, CLK and QN and adds SE on scan_en.
# SI takes the flop's own QN until the chains are stitched, so that no input
# floats and the shift path already has its length.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFF([HL])QN(x[1-3]_ASAP7_75t_\w+)$} [[$inst getMaster] getName] {SDF\1\2} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan_swap: no master $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$inst findITerm SI] connect [dict get $nets QN]
  } else {
    [$inst findITerm SI] connect $scan_enable
  }
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops"
