export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = rename_retire
export DESIGN_NICKNAME = rename_retire
export WORK_HOME ?= $(PROJECT_DIR)/build/pnr
export NUM_CORES = 8

# design inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rename_retire.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# the flow unsets SDC_FILE after synthesis, so the clock-tree hook reads this one
export BLOCK_SDC_FILE = $(SDC_FILE)

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override survives. DFFHQx4 has no scan twin and must never appear.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Timing-driven placement keeps the buffers of its own repairs, made against
# ideal clocks: 808 um2 on the release 1.0 netlist, of which the repair
# behind the tree took much out again. The netlist is left alone there.
export GPL_KEEP_OVERFLOW = 0
export PLACE_DENSITY = 0.80
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# clock tree
# The tree builder's own slew and skew aims come from the layout tool's make
# include as CTS_TOOL_ARGS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold is repaired to 9 ps: sign-off keeps 5 ps at the fast corner, and the
# flow gate read the worst hold path up to 3.4 ps better than sign-off
# after routing. Each repair mends only the ends under that margin, since
# the repairer otherwise pads every end that meets hold narrowly.
export HOLD_SLACK_MARGIN = 9

# routing
# Slew is repaired with a fifth in hand after global routing: the scan enable
# tree came out of the router 13% over the sign-off limit without it.
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# the repair after global routing runs in that hook, with the constraints
# read again on the routes
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# finishing
export GDS_ALLOW_EMPTY = fakeregfile.*
export SKIP_REPORT_METRICS = 1
