# Constraints of one mode on the routed block

puts "handoff_sdc: mode $::env(SIGNOFF_MODE)"

# Read the slow and fast corners, as the flow's last stage does
# The input and output delays count from the register nearest the mean
# clock arrival at every corner, so both corners are loaded together.
define_corners slow fast
foreach lib $::env(HANDOFF_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_ODB)
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

# Read the committed constraints behind the built tree and write them out
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_MODE_SDC)
puts "handoff_sdc: wrote $::env(HANDOFF_MODE_SDC)"
