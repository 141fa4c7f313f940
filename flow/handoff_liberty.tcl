# Block timing model at one corner

set corner $::env(HANDOFF_CORNER)
puts "handoff_liberty: corner $corner, mode $::env(SIGNOFF_MODE)"

# Read one corner's cells, the layout and its parasitics
# Only one corner is loaded, because with several the fast view takes the
# slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints as the tree is built
set ::clock_tree_built 1
source $::env(HANDOFF_FLOW)/handoff_constraints.tcl

# Write the model
write_timing_model -library_name fecht_dpd_$corner $::env(HANDOFF_LIB)
puts "handoff_liberty: wrote $::env(HANDOFF_LIB)"
