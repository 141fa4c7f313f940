# Reset reach bad case

create_clock -name clk -period 1000 [get_ports clk]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
