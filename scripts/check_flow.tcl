#!/usr/bin/env tclsh
# Flow result check

lassign $argv reports pending_file
puts "check_flow: results in $reports"
set failures 0

# Read the keys that the pending list holds
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

# Report one result, which a pending row may excuse
proc judge {key passed detail} {
  if {$passed} {
    set verdict ok
  } elseif {$key in $::pending} {
    set verdict pending
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%-8s %-18s %s" $verdict $key $detail]
}

# Read a file that must exist
proc contents {path} {
  if {![file exists $path]} {
    puts "FAIL     $path is missing"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Count the router's violations
set violations [regexp -all -line {^violation type:} [contents $reports/5_route_drc.rpt]]
judge flow_router_drc [expr {$violations == 0}] "$violations router violations"

# Hold the final slacks to zero
set slacks [contents $reports/final_slack.txt]
foreach check {setup hold} {
  if {![regexp -line "^$check (-?\[\\d.\]+)$" $slacks -> slack]} {
    puts "FAIL     no $check slack in $reports/final_slack.txt"
    exit 1
  }
  judge flow_${check}_slack [expr {$slack >= 0}] "worst $check slack $slack ps"
}

puts "check_flow: $failures failures"
exit [expr {$failures > 0}]
