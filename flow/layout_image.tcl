# Layout picture

# Read the layout
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# Draw cells and wires, without names, fill and the power grid
# The grid's straps would cover the whole block.
set hidden {
  Nets/Power Nets/Ground Instances/Physical/Fill\ cell Misc/Instances/Names Misc/Instances/Pins
  Layers/M8 Layers/M9 Layers/V7 Layers/V8
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Show the cells' density where they are too small to draw
# Rows are 0.27 um high, under a pixel at this size, so the placed
# picture takes the density map and the routed one its wires.
if {$::env(IMAGE_SHOWS) eq "density"} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
# Show only the macros, the clock nets and the pins
# The signal wires would hide the floorplan at the README's size.
if {$::env(IMAGE_SHOWS) eq "clock"} {
  foreach control {Nets/Signal Nets/Reset Nets/Scan Instances/StdCells/Sequential Instances/StdCells/Combinational} {
    lappend options -display_option [list $control false]
  }
}
# Show one area with only the wires of a change
# The picture is drawn from this session alone, so the other nets' wires
# are taken off in memory and the layout file stays as it is.
if {$::env(IMAGE_SHOWS) eq "change"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set keep 0
    foreach pattern $::env(IMAGE_NETS) {
      if {[string match $pattern [$net getName]]} {
        set keep 1
      }
    }
    if {!$keep} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend options -area $::env(IMAGE_AREA)
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
puts "layout_image: wrote $::env(IMAGE)"
