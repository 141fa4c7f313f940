# Reference input paths

# Collect the nets from the ref_data and ref_valid ports to their first
# register or logic gate
# Only buffers and inverters are passed, the port buffers and hold cells
# among them.
proc reference_input_nets {} {
  set block [ord::get_db_block]
  set front {}
  foreach term [$block getBTerms] {
    if {[regexp {^ref_(data\[\d+\]|valid)$} [$term getName]]} {
      lappend front [$term getNet]
    }
  }
  set nets {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}
