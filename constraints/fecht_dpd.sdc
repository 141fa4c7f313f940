# Fecht-DPD constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fecht_dpd.sdc: unknown mode $mode"
}

# Clock periods
set core_period 678.168
set lane_period 2712.674
set apb_period 10000.0
if {$mode eq "shift"} {
  set core_period 10000.0
  set lane_period 10000.0
}
set lane_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane word clocks
foreach clock $lane_clocks {
  create_clock -name $clock -period $lane_period [get_ports $clock]
  set_clock_uncertainty -setup 55 [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# pclk
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Mode
# scan_en selects the mode, so it is held by case analysis in each one.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs, whose only Liberty view is typical
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

# Find each clock's mean arrival at its registers
source /opt/signoff/sdc.tcl
set periods [dict create core_clk $core_period pclk $apb_period]
foreach clock $lane_clocks {
  dict set periods $clock $lane_period
}
set outside [dict create]
foreach clock [dict keys $periods] {
  dict set outside $clock [at_mean_arrival $clock]
}

# East edge lanes
foreach clock $lane_clocks {
  regexp {lane[0-3]} $clock lane
  set inputs [get_ports [list ${lane}_data* ${lane}_header* ${lane}_valid]]
  set_input_delay {*}[dict get $outside $clock] -max 950 $inputs
  set_input_delay {*}[dict get $outside $clock] -min 0 $inputs
}

# West edge reference and coefficient ports
set inputs [get_ports {ref_data* ref_valid coef_ready}]
set_input_delay {*}[dict get $outside core_clk] -max 300 $inputs
set_input_delay {*}[dict get $outside core_clk] -min 0 $inputs
set outputs [get_ports {coef_valid coef_addr* coef_data*}]
set_output_delay {*}[dict get $outside core_clk] -max 300 $outputs
set_output_delay {*}[dict get $outside core_clk] -min 0 $outputs

# North edge release pulse
set_input_delay {*}[dict get $outside core_clk] -max 340 [get_ports release_pulse]
set_input_delay {*}[dict get $outside core_clk] -min 0 [get_ports release_pulse]

# North edge APB
set inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}[dict get $outside pclk] -max 5000 $inputs
set_input_delay {*}[dict get $outside pclk] -min 0 $inputs
set outputs [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}[dict get $outside pclk] -max 5000 $outputs
set_output_delay {*}[dict get $outside pclk] -min 0 $outputs

# Scan ports
# Each chain runs on one clock: chains 0 to 10 on core_clk, 11 to 14 on the
# lanes in order, 15 on pclk. Their budget is 40% of that clock's period in
# both modes, because the scan inputs reach the flops' SI pins in func mode too.
set chain_clocks [concat [lrepeat 11 core_clk] $lane_clocks pclk]
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set budget [expr {0.4 * [dict get $periods $clock]}]
  set_input_delay {*}[dict get $outside $clock] -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[dict get $outside $clock] -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_out\[$chain\]"]
}

# Crossings between lanes and core
# Only the Gray pointers, the buffer words and the reset and alignment flags
# cross here. A word is read at least three core cycles (2.03 ns) after it is
# written, once its pointer has passed the synchronizer, so it takes the Gray
# pointers' 600 ps bound. The hold check is cut because the
# synchronizers own it.
foreach clock $lane_clocks {
  set_max_delay 600 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}

# Crossings between APB and core
# Requests, acknowledges and their held address and data cross here. The core
# loads held data at least three core cycles (2035 ps) after the toggle is
# launched, and pclk loads the held answer at least 20 ns after it, so a
# 1000 ps bound in both directions leaves over a core cycle. The hold check is cut
# because the synchronizers own it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# Asynchronous reset inputs
# Assertion is asynchronous and release goes through each domain's reset
# synchronizer. A 1000 ps bound keeps every synchronizer's view of assertion
# within 1 ns, far inside the shortest reset (3 lane cycles, 8.1 ns).
set resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n presetn}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
