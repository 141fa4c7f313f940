# Abstract pins against the netlist ports

set supply_layers $::env(HANDOFF_SUPPLY_LAYERS)
puts "handoff_check_pins: $::env(HANDOFF_LEF) against $::env(HANDOFF_NETLIST)"

# Read the ports of a netlist's module, one name for each bit
proc netlist_ports {path} {
  set ports {}
  set netlist [open $path]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $netlist
  if {![dict size $ports]} {
    error "handoff_check_pins: no ports in $path"
  }
  return $ports
}
set signals [netlist_ports $::env(HANDOFF_NETLIST)]
set supplies [dict filter [netlist_ports $::env(HANDOFF_PG_NETLIST)] script {name direction} {
  expr {![dict exists $signals $name]}
}]

# Read the abstract's pins with their direction, use and layers
set pins {}
set lef [open $::env(HANDOFF_LEF)]
set pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin {direction "" use SIGNAL layers {}}
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set pins $pin direction [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set next [gets $lef]
    if {[regexp {^\s*(RECT|POLYGON)\M} $next]} {
      dict with pins $pin {
        lappend layers $layer
      }
    }
  }
}
close $lef
if {![dict size $pins]} {
  error "handoff_check_pins: no pins in $::env(HANDOFF_LEF)"
}

# Compare names and directions of the signals
set faults {}
dict for {name direction} $signals {
  if {![dict exists $pins $name]} {
    lappend faults "$name: port without a pin"
  } elseif {[dict get $pins $name direction] ne $direction} {
    lappend faults "$name: $direction port, [dict get $pins $name direction] pin"
  } elseif {![llength [dict get $pins $name layers]]} {
    lappend faults "$name: pin without a shape"
  }
}

# Check each supply's use and layers
dict for {name direction} $supplies {
  if {![dict exists $pins $name]} {
    lappend faults "$name: supply without a pin"
    continue
  }
  if {[dict get $pins $name use] ni {POWER GROUND}} {
    lappend faults "$name: supply pin of use [dict get $pins $name use]"
  }
  foreach layer $supply_layers {
    if {$layer ni [dict get $pins $name layers]} {
      lappend faults "$name: supply pin without a shape on $layer"
    }
  }
}
dict for {name pin} $pins {
  if {![dict exists $signals $name] && ![dict exists $supplies $name]} {
    lappend faults "$name: pin without a port"
  }
}

foreach fault $faults {
  puts "handoff_check_pins: $fault"
}
if {[llength $faults]} {
  puts "handoff_check_pins: FAIL [llength $faults] faults"
  exit 1
}
puts "handoff_check_pins: PASS [dict size $signals] signal pins and [dict size $supplies] supplies ([join [dict keys $supplies] {, }]) on $supply_layers"
