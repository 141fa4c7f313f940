# Slack by clock

# Sum the failing endpoints of every clock at one corner
# Each endpoint counts once, under the clock that captures it.
proc slack_by_clock {side corner} {
  set path_delay [expr {$side eq "setup" ? "max" : "min"}]
  with_output_to_variable text [list report_checks -path_delay $path_delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end]
  set group ""
  foreach clock [all_clocks] {
    dict set worst [get_name $clock] 0.0
    dict set total [get_name $clock] 0.0
    dict set count [get_name $clock] 0
  }
  foreach line [split $text \n] {
    if {[regexp {group (\S+)$} $line -> group]} continue
    if {[dict exists $count $group] && [regexp {(-[\d.]+) \(VIOLATED\)} $line -> slack]} {
      dict set worst $group [expr {min([dict get $worst $group], $slack)}]
      dict set total $group [expr {[dict get $total $group] + $slack}]
      dict incr count $group
    }
  }
  dict for {name endpoints} $count {
    puts [format "Slack %-5s %-4s %-9s WNS %7.1f ps, TNS %9.1f ps, %5d endpoints" $side $corner $name \
      [dict get $worst $name] [dict get $total $name] $endpoints]
  }
}

slack_by_clock setup slow
slack_by_clock hold fast
