# last timing misses on the routed wires
# Routing leaves the slack a few ps from what the repair after global
# routing aimed at, on the longest input-port paths in both directions. The
# misses are repaired on extracted parasitics and routed again. The
# constraints are read once more on the extracted wires, so that the port
# budgets count from the register nearest the mean arrival as routed.
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_TOOL_PROCS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
use_extraction_rules $rules
extract_for_timing $rules
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
puts "route: port budgets count from [get_full_name [lindex [at_mean_arrival core_clk] end]]"

# This repair prices most nets roughly between its rounds, and on trial
# layouts it read the worst hold path 2 to 6 ps better than the full
# extraction of the flow gate did. Hold is therefore aimed 3 ps above the
# 9 ps of the earlier repairs.
repair_on_routed_wires $rules 3 12
