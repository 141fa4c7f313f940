# Fecht-DPD synthesis

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $output] $reports

# Read the slow corner, macros last
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text
# The RTL check pairs registers by name, and it cannot follow registers that
# are joined or dropped as constant from reset, so none may go.
set_register_policy keep
set_keep_registers

# Group cells by unit, with logic still optimized across the borders
set_keep_hierarchy -all -across
read_rtl -top $top $::env(SYNTH_FILES)

# Time the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# Write the flat netlist, cell names led by their unit's path
write_netlist -flat -paths $output
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
