# Placement timing repair

# Repair setup against placement parasitics
# The stock placement step repairs only slew and load, and left the placed
# design about 110 ps short on core_clk for the tree step to make up. Paths
# are repaired here, with ideal clocks, and legalized by the next step.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 1
report_tns -digits 1

# Bring the port buffers that repair added back to their pins
source [file join [file dirname [info script]] port_buffers.tcl]
