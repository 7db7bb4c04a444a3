# Above M3 the router keeps a tenth of the tracks back, not the platform's
# quarter. At the quarter the misses were single tracks in the gcells that
# straddle macro pin edges and channel mouths, all with free tracks. M2 and
# M3 keep the quarter for pin access. This is set here, not in the
# floorplan, so that placement does not pack the cells to it.
set_global_routing_layer_adjustment M4-M7 0.10

# input buffers
source $::env(FLOW_DIR)/port_buffers.tcl
