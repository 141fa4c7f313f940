# Clock through a gate under case analysis

set lib_dir $::env(ASAP7_LIB)
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_lef $::env(ASAP7_LEF)/asap7_tech_1x_201209.lef
read_lef $::env(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/icg_probe.v
link_design icg_probe

# Report the gated flop's clock in one setting
proc probe {label} {
  report_worst_slack -max > /dev/null
  set arrival [get_property [get_pins u_gated/CLK] arrival_max_rise]
  set clocks [llength [get_property [get_pins u_gated/CLK] clocks]]
  set fall [get_property [get_pins u_gated/CLK] arrival_max_fall]
  puts [format "icg_probe: %-22s clocks at u_gated/CLK %d, rise arrival %s, fall arrival %s" \
    $label $clocks $arrival $fall]
}

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {d enable scan_en}]

# Compare the test enable free, held at 0 and held at 1
probe "SE and ENA free"
set_case_analysis 0 [get_ports scan_en]
probe "SE held at 0"
set_case_analysis 1 [get_ports scan_en]
probe "SE held at 1"
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports enable]
probe "ENA held at 1"
unset_case_analysis [get_ports enable]

# Show the gated flop's setup check with SE held at 1
set_case_analysis 1 [get_ports scan_en]
report_checks -to u_gated/D -format full
report_check_types -max_delay -violators
check_setup -unconstrained_endpoints
