# input buffers
# The repair after global routing can take a port buffer off again. The
# buffers put back here are routed incrementally and the guides written anew.
global_route -start_incremental
source $::env(FLOW_DIR)/port_buffers.tcl
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
