# Port buffers at their pins
#
# Sourced after global placement, and again after placement's timing repair
# and after the tree step's repairs, each of which may put a new buffer on a
# port net.
# Each signal port has a buffer of its own, added before global placement.
# Global placement then pulled the buffers toward the logic that they
# serve, up to 134 um from the pin, so that the chip's driver saw the whole
# wire: a port net of 16.8 fF in place of a buffer's input, and a timing
# model that lumps that wire into one pin capacitance, 5 to 9 ps off flat
# timing. Here, after global placement and before repair and legalization,
# every port buffer is moved to the point of the core nearest its pin, so
# that the port net is a short stub and the wire beyond the buffer is
# repaired as any other net. Legalization then finds the nearest free site.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep a cell this far inside the core, clear of the row ends' taps
set inset [expr {round(1.0 * $dbu)}]

# Find the port buffers: a buffer or inverter alone on a net with one port,
# input buffers by their input and output buffers by their output. Timing
# repair may have put an inverter pair where the buffer was.
proc port_buffer_of {net} {
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] != 1 || [llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    return ""
  }
  if {[$inst getPlacementStatus] ni {PLACED NONE UNPLACED SUGGESTED}} {
    return ""
  }
  return [list $inst [lindex $bterms 0]]
}

# Clock ports are left to the tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Put a buffer back on an input port whose buffer repair folded into logic
# Placement's timing repair once rebuilt ref_valid's buffer and the gate
# behind it into one AND2 at the port, which left the port driving logic.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  set bare 0
  foreach iterm $loads {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  while {[$block findInst "port_buffer_$name"] ne "NULL"} {
    append name _
  }
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_net_$name"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend restored [$bterm getName]
}
if {[llength $restored]} {
  puts "port_buffers: put a buffer back on [llength $restored] ports: [lsort $restored]"
}

set moved 0
set skipped {}
set total_before 0.0
set worst_before 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set found [port_buffer_of $net]
  if {$found eq ""} {
    if {[llength [$net getBTerms]] == 1} {
      lappend skipped [[lindex [$net getBTerms] 0] getName]
    }
    continue
  }
  lassign $found inst bterm
  if {[$bterm getName] in $clock_ports} {
    lappend skipped [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  # Nearest point of the core, the cell's middle kept inside it
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - $width, $px - $width / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - $height, $py - $height / 2))}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x + $width / 2 - $px) + abs($old_y + $height / 2 - $py)) / double($dbu)}]
  set total_before [expr {$total_before + $distance}]
  set worst_before [expr {max($worst_before, $distance)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "port_buffers: no port buffer found"
}
puts [format "port_buffers: moved %d port buffers to their pins (before: mean %.1f um, worst %.1f um from the pin); %d ports left as they are: %s" \
  $moved [expr {$total_before / $moved}] $worst_before [llength $skipped] [lsort $skipped]]
