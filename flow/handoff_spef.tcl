# Parasitics of the routed block at one corner

read_db $::env(HANDOFF_ODB)

# Extract with the corner's model of the rules
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: wrote $::env(HANDOFF_SPEF) with model $::env(HANDOFF_RC_MODEL) of the rules"
