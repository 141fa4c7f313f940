# SRAM clock gate log check

proc fail {message} {
    global failures
    puts "sram_gate_log: FAIL $message"
    incr failures
}

lassign $argv mode log status
set failures 0
if {$mode ni {idle scan design shift} || $status eq ""} {
    puts "sram_gate_log: FAIL usage: sram_gate_log.tcl idle|scan|design|shift LOG STATUS"
    exit 1
}
if {[catch {open $log r} channel]} {
    puts "sram_gate_log: FAIL no log $log"
    exit 1
}
set lines [split [read $channel] "\n"]
close $channel

# Simulator exit and the bench's verdict
if {$status != 0} {
    fail "the simulator exited with $status"
}
if {$mode eq "design"} {
    set verdict "BENCH PASS"
} else {
    set verdict "SRAM_GATE PASS"
}
if {$mode in {design shift}} {
    set probes_expected 15
} else {
    set probes_expected 3
}
if {[llength [lsearch -all -exact $lines $verdict]] != 1} {
    fail "no line '$verdict'"
}
foreach line $lines {
    if {[regexp {BENCH FAIL|SRAM_GATE FAIL|: FAIL |^ERROR|: error:} $line]} {
        fail "log: $line"
    }
}

# Probe totals, one line a wrapper instance
set probe_pattern {^(\S+)\.u_gate_probe: (\d+) cycles, (\d+) judged, (\d+) unknown, (\d+) accesses, (\d+) reads, (\d+) shut, (\d+) macro edges, (\d+) hold edges, (\d+) with test_en, (\d+) errors$}
set probes 0
set tested_counts {}
foreach key {accesses reads shut macro hold} {
    set total($key) 0
}
foreach line $lines {
    if {![string match "*u_gate_probe*" $line] || [regexp {^\s+Time: \d+\s+Scope: } $line]} {
        continue
    }
    if {![regexp $probe_pattern $line -> scope cycles judged unknown accesses reads shut macro hold tested errors]} {
        if {![string match "*: FAIL *" $line]} {
            fail "unparsed probe line: $line"
        }
        continue
    }
    incr probes
    puts "sram_gate_log: [regsub {^[^.]+\.(dut\.)?} $scope {}] $cycles cycles,\
          $accesses accesses, $reads reads, $shut shut, $macro macro edges, $hold hold edges,\
          $tested with test_en, $unknown unknown, $errors errors"
    if {$cycles == 0 || $judged == 0} {
        fail "$scope judged no cycle"
    }
    if {$errors != 0} {
        fail "$scope has $errors errors"
    }
    if {$mode in {idle scan} && ($accesses == 0 || $shut == 0)} {
        fail "$scope has $accesses accesses and $shut shut cycles"
    }
    if {$mode in {scan shift} && $tested == 0} {
        fail "$scope saw test_en high in no cycle"
    }
    lappend tested_counts [list $scope $tested]
    foreach key {accesses reads shut macro hold} {
        incr total($key) [set $key]
    }
}
if {$probes != $probes_expected} {
    fail "$probes probe lines, not $probes_expected"
}
set counted {shut macro hold}
if {$mode ne "shift"} {
    lappend counted accesses reads
}
foreach key $counted {
    if {$total($key) == 0} {
        fail "no $key counted by any probe"
    }
}

# Every wrapper sees scan_en at its test_en in every core cycle that it is high
if {$mode eq "shift"} {
    set shift_lines [lsearch -all -regexp -inline $lines {^sram_gate_scan_tb: scan_en high at [0-9]+ core edges$}]
    if {[llength $shift_lines] != 1 || ![regexp {at (\d+) core edges} [lindex $shift_lines 0] -> shift_edges] || $shift_edges == 0} {
        fail "no count of the core edges with scan_en high"
    } else {
        puts "sram_gate_log: scan_en high at $shift_edges core edges"
        foreach pair $tested_counts {
            lassign $pair scope tested
            if {$tested != $shift_edges} {
                fail "$scope saw test_en high in $tested cycles, not $shift_edges"
            }
        }
    }
}

# Testbench summaries of each wrapper
set wrappers {256x64 256x128 128x64}
if {$mode in {idle scan}} {
    foreach wrapper $wrappers {
        set done [lsearch -all -regexp -inline $lines "^sram_gate_tb: $wrapper done after \[0-9\]+ cycles, 0 mismatches with the reference, 0 errors\$"]
        if {[llength $done] != 1} {
            fail "$wrapper has no clean end line"
        }
    }
}

# Long spells with both gates shut
if {$mode eq "idle"} {
    foreach wrapper $wrappers {
        set spells 0
        set longest 0
        foreach line $lines {
            if {[regexp "^sram_gate_tb: $wrapper idle (\\d+) cycles (.*): (\\d+) macro edges, (\\d+) hold edges, rdata held (.*)\$" \
                     $line -> cycles what macro hold held]} {
                if {$macro != 0 || $hold != 0 || $held ne "in every cycle"} {
                    fail "$wrapper idle $cycles cycles $what"
                }
                if {$cycles >= 1000} {
                    incr spells
                }
                if {$cycles > $longest} {
                    set longest $cycles
                }
            }
        }
        puts "sram_gate_log: $wrapper $spells spells of 1000 cycles or more, the longest $longest"
        if {$spells < 6} {
            fail "$wrapper has $spells long spells, not 6"
        }
    }
}

# Stretches with test_en high and their capture cycles
if {$mode eq "scan"} {
    foreach wrapper $wrappers {
        set shift [lsearch -all -regexp -inline $lines "^sram_gate_tb: $wrapper scan: \[0-9\]+ cycles with test_en high"]
        set capture [lsearch -all -regexp -inline $lines "^sram_gate_tb: $wrapper scan: \[0-9\]+ capture cycles"]
        if {[llength $shift] != 1 || ![regexp {: (\d+) cycles with test_en high, (\d+) macro edges, (\d+) hold edges$} \
                                           [lindex $shift 0] -> cycles macro hold]} {
            fail "$wrapper has no scan line"
            continue
        }
        if {[llength $capture] != 1 || ![regexp {: (\d+) capture cycles after a stretch, (\d+) with ce, (\d+) with a wrong macro clock$} \
                                             [lindex $capture 0] -> captures open wrong]} {
            fail "$wrapper has no capture line"
            continue
        }
        puts "sram_gate_log: $wrapper $cycles cycles with test_en high, $macro macro and $hold hold edges,\
              $captures capture cycles ($open with ce), $wrong wrong"
        if {$cycles == 0 || $macro != $cycles || $hold != $cycles} {
            fail "$wrapper scan edges"
        }
        if {$captures == 0 || $open == 0 || $open == $captures || $wrong != 0} {
            fail "$wrapper capture cycles"
        }
    }
}

if {$failures > 0} {
    puts "sram_gate_log: FAIL $failures findings in $log"
    exit 1
}
puts "sram_gate_log: PASS $log"
