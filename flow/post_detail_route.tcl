# last timing misses on the routed wires
# Routing leaves the slack a few ps from what the repair after global
# routing aimed at, on the longest input-port paths in both directions. The
# misses are repaired on extracted parasitics and routed again.
source $::env(LAYER_PARASITICS_FILE)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin 3 -hold_margin 3 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
