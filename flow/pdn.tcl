# Fecht-DPD power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the core
# M9 straps are the block's supply pins. Signals keep M1 to M7, so the mesh
# above them joins the M5 straps by stacked vias through M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M8 and M9 pitch of 10.8 um keeps static drop under 2%. At 21.6 um,
# with the M5 to M8 stacks held to four rows, sign-off read 2.42% on VDD.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Join the layers
# The default via arrays on V6 and V8 break the cut spacing of the rule deck,
# so those stacks get an explicit cut pitch. The M5 to M8 stack is held to
# five rows, because a stack as tall as the 1.6 um M8 strap leaves M6 pads
# over the deck's 0.64 um limit on M6's vertical width (M6.W.2), and four
# rows give a pad height that is an even multiple of M6's minimum width
# (M6.W.3).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.11 0.11} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAMs' M4 supply pins from the M5 straps
# The core's straps run on over the SRAMs. A halo here would cut the rails
# short of the rows, which already keep 0.27 um from the macros, and leave
# their last pieces without a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_connect -grid sram -layers {M4 M5}
