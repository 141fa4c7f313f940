# Project constraints with core_clk at 400 ps

source constraints/fecht_dpd.sdc
create_clock -name core_clk -period 400 [get_ports core_clk]
