# last timing misses on the routed wires
# Routing leaves the slack a few ps from what the repair after global
# routing aimed at, on the longest input-port paths in both directions. The
# misses are repaired on extracted parasitics and routed again. The
# constraints are read once more on the extracted wires, so that the port
# budgets count from the register nearest the mean arrival as routed.
source $::env(LAYER_PARASITICS_FILE)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
puts "route: port budgets count from [get_full_name [lindex [at_mean_arrival core_clk] end]]"

# This repair prices most nets roughly between its rounds, and on trial
# layouts it read the worst hold path 2 to 6 ps better than the full
# extraction of the flow gate did. Hold is therefore aimed 3 ps above the
# 9 ps of the earlier repairs.
repair_routed_timing -setup_margin 3 -hold_margin 12 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
