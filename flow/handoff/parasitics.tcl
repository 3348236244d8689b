# Parasitics of a level at one corner

read_db $::env(HANDOFF_ODB)

# Extract with the platform's rules, as the flow's final report does
# The ASAP7 rules hold a single model, so every corner takes model 0.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_OUT)
puts "Hand-off: wrote $::env(HANDOFF_OUT) at $::env(HANDOFF_CORNER)"
