# Constraints with a clock-path slew limit that no tree meets

source constraints/fecht_dpd.sdc

# Hold every clock-tree pin to 1 ps
set_max_transition 1 -clock_path [all_clocks]
