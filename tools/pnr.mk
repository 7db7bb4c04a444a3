PNR_CONFIG := $(abspath flow/config.mk)
PNR_WORK ?= $(abspath build/pnr)
PNR_RESULTS := $(PNR_WORK)/results/asap7/rename_retire/base
PNR_NETLIST ?= $(abspath build/synth/rename_retire.v)
PNR_SDC ?= $(abspath constraints/func.sdc)
PNR_EXE := /usr/local/bin/laypnr
PNR_PROCS := $(abspath tools/layout_procs.tcl)

# The tree builder aims at the libraries' 33 ps slew at the registers, which
# held a leaf to about a dozen registers behind a BUFx12. Sign-off allows
# 60 ps at TT. With 65 ps at SS (about 35 ps at TT) a leaf or a clock gate
# drives about twice as many, and the smaller buffers serve the leaves.
PNR_CTS_ARGS = -max_skew 30 -max_slew 65

PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
	PROJECT_TOOL_PROCS=$(PNR_PROCS) CTS_TOOL_ARGS='$(PNR_CTS_ARGS)' \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PNR_PLATFORM)/lef/fakeregfile_64x64.lef
PNR_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(PNR_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# A new netlist, constraint or outline restarts the flow at its first
# stage. The flow's own synthesis never runs.
# The flow takes the netlist by its full path, which names the same file as
# the synthesis target. The empty recipe makes make look at the file again
# after synthesis.
ifneq ($(abspath $(SYNTH_NETLIST)),$(SYNTH_NETLIST))
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST)
	@true
endif

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

# The constraints source the period file beside them, so it goes with the copy.
PNR_SDC_PERIODS = $(dir $(PNR_SDC))periods.tcl

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) $(PNR_SDC_PERIODS)
	mkdir -p $(@D)
	cp $< $@
	cp $(PNR_SDC_PERIODS) $(@D)/periods.tcl
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_WORK)/floorplan.mk: $(PNR_NETLIST) flow/floorplan.py
	mkdir -p $(@D)
	python3 flow/floorplan.py --netlist $(PNR_NETLIST) $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(PNR_LEFS))) --output $@
	rm -f $(PNR_RESULTS)/2_1_floorplan.odb

# The flow does not follow its hook scripts, so a changed script removes
# the database of its own stage and the flow resumes there.
PNR_HOOKS = 2_1_floorplan:flow/floorplan.tcl,flow/scan.tcl,flow/rc.tcl \
	2_3_floorplan_tapcell:flow/tapcell.tcl 2_4_floorplan_pdn:flow/pdn.tcl \
	3_1_place_gp_skip_io:flow/scan_stitch.tcl 3_2_place_iop:flow/pins.tcl,flow/pins_release_1.2.txt \
	4_1_cts:flow/cts_pre.tcl,flow/cts_post.tcl,flow/scan.tcl,tools/layout_procs.tcl \
	5_1_grt:flow/global_route.tcl,flow/port_buffers.tcl,flow/post_global_route.tcl,tools/layout_procs.tcl \
	5_2_route:flow/post_detail_route.tcl,tools/layout_procs.tcl

define PNR_HOOK_RULE
$(PNR_WORK)/stamps/$(1): $(subst $(comma), ,$(2))
	mkdir -p $$(@D)
	rm -f $(PNR_RESULTS)/$(1).odb
	touch $$@
endef
comma := ,
$(foreach hook,$(PNR_HOOKS),$(eval $(call PNR_HOOK_RULE,$(word 1,$(subst :, ,$(hook))),$(word 2,$(subst :, ,$(hook))))))

PNR_INPUTS = $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_WORK)/floorplan.mk \
	$(foreach hook,$(PNR_HOOKS),$(PNR_WORK)/stamps/$(word 1,$(subst :, ,$(hook))))

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-final pnr-check pnr-clock pnr-image
pnr-floorplan: $(PNR_INPUTS)
	$(PNR_FLOW) floorplan
pnr-place: $(PNR_INPUTS)
	$(PNR_FLOW) place
pnr-cts: $(PNR_INPUTS)
	$(PNR_FLOW) cts
pnr-grt: $(PNR_INPUTS)
	$(PNR_FLOW) grt
pnr-route: $(PNR_INPUTS)
	$(PNR_FLOW) route
pnr-final: $(PNR_INPUTS)
	$(PNR_FLOW) finish

# openroad cannot read laypnr's databases, so a layout leaves it as DEF
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	echo 'read_db $<; write_def $@' > $(PNR_WORK)/write_def.tcl
	$(PNR_EXE) -exit $(PNR_WORK)/write_def.tcl

PNR_STAGE ?= 3_place

pnr-check: $(PNR_RESULTS)/$(PNR_STAGE).def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(PNR_LEFS)) \
	  --config flow/config.mk --config $(PNR_WORK)/floorplan.mk --netlist $(PNR_NETLIST)

PNR_CLOCK_STAGE ?= 4_cts
# set to the extraction rules to time a routed stage on its extracted wires
PNR_CLOCK_RULES ?=

pnr-clock:
	REPORT_LIBS="$(PNR_SLOW_LIBS)" REPORT_DB=$(PNR_RESULTS)/$(PNR_CLOCK_STAGE).odb REPORT_SDC=$(PNR_SDC) REPORT_RULES=$(PNR_CLOCK_RULES) \
	  REPORT_SPEF=$(PNR_WORK)/clock_report.spef REPORT_RC=flow/rc.tcl PLATFORM_DIR=$(PNR_PLATFORM) \
	  $(PNR_EXE) -exit scripts/clock_report.tcl | tee $(PNR_WORK)/clock_report.txt

pnr-image: $(PNR_RESULTS)/$(PNR_STAGE).def
	LAYOUT_LEFS="$(PNR_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$(PNR_WORK)/$(PNR_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl

# landing gate on the routed database, at both corners
PNR_FAST_LIBS = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(PNR_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
	$(PNR_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
GATE_STAGE ?= 5_route
GATE_ENV = GATE_DB=$(PNR_RESULTS)/$(GATE_STAGE).odb GATE_SDC=$(PNR_SDC) GATE_RC=flow/rc.tcl \
	GATE_RULES=$(PNR_PLATFORM)/rcx_patterns.rules PLATFORM_DIR=$(PNR_PLATFORM) PROJECT_TOOL_PROCS=$(PNR_PROCS)

flow-gate:
	GATE_LIBS="$(PNR_SLOW_LIBS)" $(GATE_ENV) $(PNR_EXE) -threads 4 -exit scripts/flow_gate.tcl > $(PNR_WORK)/gate_slow.log 2>&1
	GATE_LIBS="$(PNR_FAST_LIBS)" $(GATE_ENV) $(PNR_EXE) -threads 4 -exit scripts/flow_gate.tcl > $(PNR_WORK)/gate_fast.log 2>&1
	python3 scripts/flow_gate.py --slow $(PNR_WORK)/gate_slow.log --fast $(PNR_WORK)/gate_fast.log \
	  --drc $(PNR_WORK)/reports/asap7/rename_retire/base/5_route_drc.rpt

.PHONY: flow-gate

# failing and near ends of a stage by path class, at the slow corner
PATHS_STAGE ?= 5_route
PATHS_SLACK_MAX ?= 0
PATHS_DIR = $(PNR_WORK)/paths
PATHS_RULES = $(if $(filter 5_% 6_%,$(PATHS_STAGE)),$(PNR_PLATFORM)/rcx_patterns.rules)

paths:
	mkdir -p $(PATHS_DIR)
	PATHS_LIBS="$(PNR_SLOW_LIBS)" PATHS_DB=$(PNR_RESULTS)/$(PATHS_STAGE).odb PATHS_RC=flow/rc.tcl PATHS_SDC=$(PNR_SDC) \
	  PATHS_RULES=$(PATHS_RULES) PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_COUNT=20000 \
	  PATHS_OUT=$(PATHS_DIR)/$(PATHS_STAGE).tsv PLATFORM_DIR=$(PNR_PLATFORM) PROJECT_TOOL_PROCS=$(PNR_PROCS) \
	  $(PNR_EXE) -threads 4 -exit scripts/path_ends.tcl > $(PATHS_DIR)/$(PATHS_STAGE).log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/$(PATHS_STAGE).log; exit 1; }
	grep '^PATHS' $(PATHS_DIR)/$(PATHS_STAGE).log
	python3 scripts/path_classes.py $(PATHS_DIR)/$(PATHS_STAGE).tsv

.PHONY: paths

# sign-off's reported paths against the flow's timer at the same ends
TIMER_RUN ?= build/signoff/rename_retire_1300
TIMER_DB ?= $(PNR_RESULTS)/6_final.odb
TIMER_DIR = $(PNR_WORK)/timer_table

timer-table:
	mkdir -p $(TIMER_DIR)
	for corner in SS FF; do \
	  libs="$(PNR_SLOW_LIBS)"; [ $$corner = FF ] && libs="$(PNR_FAST_LIBS)"; \
	  python3 scripts/timer_table.py --setup $(TIMER_RUN)/timing/func/$$corner/setup.rpt \
	    --hold $(TIMER_RUN)/timing/func/$$corner/hold.rpt --list $(TIMER_DIR)/ends_$$corner.tsv || exit 1; \
	  ENDS_LIBS="$$libs" ENDS_DB=$(TIMER_DB) ENDS_RC=flow/rc.tcl ENDS_RULES=$(PNR_PLATFORM)/rcx_patterns.rules \
	    ENDS_SDC=$(PNR_SDC) ENDS_LIST=$(TIMER_DIR)/ends_$$corner.tsv PROJECT_TOOL_PROCS=$(PNR_PROCS) \
	    PLATFORM_DIR=$(PNR_PLATFORM) $(PNR_EXE) -threads 4 -exit scripts/end_slacks.tcl \
	    > $(TIMER_DIR)/ends_$$corner.log 2>&1 || { tail -20 $(TIMER_DIR)/ends_$$corner.log; exit 1; }; \
	  echo "== $$corner, flow reference $$(sed -n 's/^ENDS reference //p' $(TIMER_DIR)/ends_$$corner.log)"; \
	  python3 scripts/timer_table.py --setup $(TIMER_RUN)/timing/func/$$corner/setup.rpt \
	    --hold $(TIMER_RUN)/timing/func/$$corner/hold.rpt --flow $(TIMER_DIR)/ends_$$corner.log || exit 1; \
	done

.PHONY: timer-table
