name,figure,value
fecht_dpd,bench_iteration_cycles,27860
fecht_dpd,bench_latency_cycles,30
fecht_dpd,cell_area_um2,19543.9
fecht_dpd,core_area_um2,56482.3
fecht_dpd,die_area_um2,58597.5
fecht_dpd,excepted_endpoints,1688
fecht_dpd,exceptions,12
fecht_dpd,hold_slack_ns,0.015384
fecht_dpd,max_delays_ns,1.6
fecht_dpd,period_ns,0.678168
fecht_dpd,power_mw,100.457
fecht_dpd,setup_slack_ns,0.025494
fecht_dpd,synth_cells,99598
fecht_dpd,timed_endpoints,100306
fecht_dpd,wire_length_um,880154
fecht_dpd_eco1,bench_iteration_cycles,27858
fecht_dpd_eco1,bench_latency_cycles,30
fecht_dpd_eco1,cell_area_um2,19779.7
fecht_dpd_eco1,core_area_um2,56482.3
fecht_dpd_eco1,die_area_um2,58597.5
fecht_dpd_eco1,excepted_endpoints,1688
fecht_dpd_eco1,exceptions,12
fecht_dpd_eco1,hold_slack_ns,0.014726
fecht_dpd_eco1,max_delays_ns,1.6
fecht_dpd_eco1,period_ns,0.678168
fecht_dpd_eco1,power_mw,145.261
fecht_dpd_eco1,setup_slack_ns,0.01651
fecht_dpd_eco1,synth_cells,102155
fecht_dpd_eco1,timed_endpoints,100378
fecht_dpd_eco1,wire_length_um,880068
fecht_dpd_eco2,bench_iteration_cycles,27858
fecht_dpd_eco2,bench_latency_cycles,30
fecht_dpd_eco2,cell_area_um2,19779.7
fecht_dpd_eco2,core_area_um2,56482.3
fecht_dpd_eco2,die_area_um2,58597.5
fecht_dpd_eco2,excepted_endpoints,1688
fecht_dpd_eco2,exceptions,12
fecht_dpd_eco2,hold_slack_ns,0.014726
fecht_dpd_eco2,max_delays_ns,1.6
fecht_dpd_eco2,period_ns,0.678168
fecht_dpd_eco2,power_mw,145.264
fecht_dpd_eco2,setup_slack_ns,0.01651
fecht_dpd_eco2,synth_cells,102187
fecht_dpd_eco2,timed_endpoints,100378
fecht_dpd_eco2,wire_length_um,880083
