# last electrical repair and input buffers
# Power recovery after the repair of global routing can size a buffer down
# below its load, and the repairs can take a port buffer off again. Both are
# mended here, routed incrementally, and the guides written anew.
global_route -start_incremental
estimate_parasitics -global_routing

# The timer of the flow gives no slew on a net that case analysis holds
# constant, so the scan enable tree is repaired with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_DIR)/port_buffers.tcl
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
