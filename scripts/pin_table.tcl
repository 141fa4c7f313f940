# Pin table from the final layout

if {$argc != 2} {
  puts "usage: tclsh scripts/pin_table.tcl LAYOUT.def DOCUMENT.rst"
  exit 1
}
lassign $argv layout document
puts "pin_table: reading $layout"

# Interface clock of each port, by name
proc interface_clock {port} {
  set chain_clocks [concat [lrepeat 11 core_clk] {lane0_clk lane1_clk lane2_clk lane3_clk pclk}]
  switch -regexp -matchvar match -- $port {
    {^lane([0-3])_(data|header|valid)} { return "``lane[lindex $match 1]_clk``" }
    {^lane[0-3]_clk$|^core_clk$|^pclk$} { return "clock input" }
    {^(lane[0-3])_rst_n$} { return "asynchronous, released in ``[lindex $match 1]_clk``" }
    {^core_rst_n$} { return "asynchronous, released in ``core_clk``" }
    {^presetn$} { return "asynchronous, released in ``pclk``" }
    {^(ref_|coef_|release_pulse)} { return "``core_clk``" }
    {^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)} { return "``pclk``" }
    {^scan_en$} { return "static in each mode" }
    {^scan_(in|out)\[([0-9]+)\]$} { return "``[lindex $chain_clocks [lindex $match 2]]``" }
  }
  puts "pin_table: FAIL no interface clock known for $port"
  exit 1
}

# Read the die and the PINS section
set channel [open $layout]
set units 0
set die {}
set pins {}
set in_pins 0
set name ""
while {[gets $channel line] >= 0} {
  if {!$in_pins} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1
    if {[info exists x1]} {
      set die [list $x0 $y0 $x1 $y1]
      unset x1
    }
    if {[regexp {^PINS [0-9]+} $line]} {
      set in_pins 1
    }
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET (\S+)} $line -> name net]} {
    dict set pins $name direction ""
    dict set pins $name use SIGNAL
    dict set pins $name shapes {}
  }
  if {[regexp {\+ DIRECTION (\S+)} $line -> direction]} {
    dict set pins $name direction $direction
  }
  if {[regexp {\+ USE (\S+)} $line -> use]} {
    dict set pins $name use $use
  }
  if {[regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer ax ay bx by]} {
    dict with pins $name {
      lappend shapes [list $layer $ax $ay $bx $by]
    }
  }
  if {[regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> px py orient]} {
    dict set pins $name origin [list $px $py $orient]
  }
}
close $channel
if {$units == 0 || [llength $die] != 4 || [dict size $pins] == 0} {
  puts "pin_table: FAIL no units, die area or PINS section in $layout"
  exit 1
}
puts "pin_table: [dict size $pins] pins on a die of [expr {[lindex $die 2] / double($units)}] x [expr {[lindex $die 3] / double($units)}] um"

# Turn a shape offset by the pin's orientation
proc orient_point {x y orient} {
  switch -- $orient {
    N  { return [list $x $y] }
    W  { return [list [expr {-$y}] $x] }
    S  { return [list [expr {-$x}] [expr {-$y}]] }
    E  { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FW { return [list [expr {-$y}] [expr {-$x}]] }
    FS { return [list $x [expr {-$y}]] }
    FE { return [list $y $x] }
  }
  error "pin_table: unknown orientation $orient"
}

# Place every shape and find the signal pins' sides
lassign $die die_x0 die_y0 die_x1 die_y1
set edges {west {} east {} north {} south {}}
set supplies {}
dict for {name pin} $pins {
  if {![dict exists $pin origin]} {
    puts "pin_table: FAIL $name is not placed"
    exit 1
  }
  lassign [dict get $pin origin] px py orient
  set rects {}
  foreach shape [dict get $pin shapes] {
    lassign $shape layer ax ay bx by
    lassign [orient_point $ax $ay $orient] ax ay
    lassign [orient_point $bx $by $orient] bx by
    lappend rects [list $layer [expr {min($ax, $bx) + $px}] [expr {min($ay, $by) + $py}] \
      [expr {max($ax, $bx) + $px}] [expr {max($ay, $by) + $py}]]
  }
  if {[dict get $pin use] in {POWER GROUND}} {
    dict set supplies $name $rects
    continue
  }
  if {[llength $rects] != 1} {
    puts "pin_table: FAIL $name has [llength $rects] shapes, one expected"
    exit 1
  }
  lassign [lindex $rects 0] layer rx0 ry0 rx1 ry1
  set gaps [dict create west [expr {$rx0 - $die_x0}] east [expr {$die_x1 - $rx1}] \
    south [expr {$ry0 - $die_y0}] north [expr {$die_y1 - $ry1}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {[dict get $gaps $side] != 0} {
    puts "pin_table: FAIL $name does not touch the die edge"
    exit 1
  }
  set x [expr {($rx0 + $rx1) / 2.0 / $units}]
  set y [expr {($ry0 + $ry1) / 2.0 / $units}]
  set along [expr {$side in {west east} ? $y : $x}]
  dict lappend edges $side [list $along $name $layer $x $y [dict get $pin direction]]
}

# Join neighbouring bits of one bus into runs
proc split_name {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name ""]
}
set rows {}
foreach side {west north east south} {
  # Walk west and east from the north, north and south from the west
  set order [expr {$side in {west east} ? "-decreasing" : "-increasing"}]
  set run {}
  foreach pin [lsort -real -index 0 $order [dict get $edges $side]] {
    lassign $pin along name layer x y direction
    lassign [split_name $name] base index
    if {[llength $run] > 0} {
      lassign [lindex $run end] last_along last_name last_layer
      lassign [split_name $last_name] last_base last_index
      if {$base eq $last_base && $index ne "" && $last_index ne "" && abs($index - $last_index) == 1 \
        && $layer eq $last_layer && [interface_clock $name] eq [interface_clock $last_name]} {
        lappend run $pin
        continue
      }
      lappend rows [list $side $run]
    }
    set run [list $pin]
  }
  if {[llength $run] > 0} {
    lappend rows [list $side $run]
  }
}

# Format the table
proc um {value} {
  return [format %.3f $value]
}
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Port" "     - Direction" "     - Side" "     - Layer" "     - Position (um)" \
  "     - Pitch (um)" "     - Interface clock"
set signal_pins 0
foreach row $rows {
  lassign $row side run
  lassign [lindex $run 0] first_along first_name layer first_x first_y direction
  lassign [lindex $run end] last_along last_name
  lassign [split_name $first_name] base first_index
  lassign [split_name $last_name] base last_index
  set port [expr {[llength $run] == 1 ? $first_name : "$base\[$first_index:$last_index\]"}]
  set fixed [expr {$side in {west east} ? "x [um $first_x]" : "y [um $first_y]"}]
  set axis [expr {$side in {west east} ? "y" : "x"}]
  if {[llength $run] == 1} {
    set position "$fixed, $axis [um $first_along]"
    set pitch ""
  } else {
    set position "$fixed, $axis [um $first_along] to [um $last_along]"
    set pitch [um [expr {abs($last_along - $first_along) / ([llength $run] - 1)}]]
  }
  lappend lines "   * - ``$port``" "     - [string tolower $direction]" "     - $side" "     - $layer" \
    "     - $position" [string trimright "     - $pitch"] "     - [interface_clock $first_name]"
  incr signal_pins [llength $run]
}

# Add the supply straps
foreach name [lsort [dict keys $supplies]] {
  set rects [lsort -real -index 1 [dict get $supplies $name]]
  set layers [lsort -unique [lmap rect $rects {lindex $rect 0}]]
  lassign [lindex $rects 0] layer fx0 fy0 fx1 fy1
  lassign [lindex $rects end] layer lx0 ly0 lx1 ly1
  set first [expr {($fx0 + $fx1) / 2.0 / $units}]
  set last [expr {($lx0 + $lx1) / 2.0 / $units}]
  set pitch [expr {[llength $rects] > 1 ? ($last - $first) / ([llength $rects] - 1) : 0}]
  set position "[llength $rects] straps [um [expr {($fx1 - $fx0) / double($units)}]] wide, x [um $first] to [um $last], y [um [expr {$fy0 / double($units)}]] to [um [expr {$fy1 / double($units)}]]"
  lappend lines "   * - ``$name``" "     - supply" "     - top" "     - [join $layers {, }]" \
    "     - $position" "     - [um $pitch]" "     -"
}
puts "pin_table: $signal_pins signal pins in [llength $rows] rows, [dict size $supplies] supply nets"

# Replace the table between its markers
set begin ".. Pin table: generated by scripts/pin_table.tcl, do not edit by hand."
set end ".. End of pin table."
set channel [open $document]
set text [read $channel]
close $channel
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  puts "pin_table: FAIL $document has no pin table markers"
  exit 1
}
set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n[join $lines \n]\n\n[string range $text $last end]"
set channel [open $document w]
puts -nonewline $channel $text
close $channel
puts "pin_table: wrote the table into $document"
