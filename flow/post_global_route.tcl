# repair on the global routes
# The constraints are read again once the routes are estimated, so that the
# port budgets count from the register that now lies nearest the mean clock
# arrival, as in sign-off. The repair of the flow's own stage is skipped for
# this one.
global_route -start_incremental
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -global_routing

# The timer of the flow gives no slew on a net that case analysis holds
# constant, so the scan enable tree is repaired with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
source $::env(PROJECT_TOOL_PROCS)
repair_timing_missed_hold_only

# Power recovery and the repairs can take a port buffer off again.
source $::env(FLOW_DIR)/port_buffers.tcl
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
