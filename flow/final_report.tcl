# Final timing report

# Read the parasitics into each corner
# The flow's report reads them once, which leaves fast-corner hold a few ps
# off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Refer the port budgets to the routed tree
# The SDC is read again on the final parasitics, as sign-off reads it, and
# the SPEF once more behind it for the SDC's set_load.
set ::clock_tree_built 1
source $::env(FECHT_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the worst paths and the slack of every clock
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -corner fast
source $::env(FECHT_FLOW)slack_report.tcl

# Write the worst slacks for the flow's check
set results [open $::env(REPORTS_DIR)/final_slack.txt w]
foreach {check side} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $side -digits 1]
  puts $text
  if {![regexp {(-?[\d.]+)\s*$} [string trim $text] -> slack]} {
    error "final_report: no worst $check slack in '$text'"
  }
  puts $results "$check $slack"
}
close $results

# Report the clock trees and the threshold voltages
source $::env(FECHT_FLOW)clock_report.tcl
source $::env(FECHT_FLOW)vt_report.tcl
