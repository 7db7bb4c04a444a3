# release 1.2: functional ECO on the routed database of release 1.1

ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_STAGES = $(ECO_DIR)/stages
ECO_REPORTS = $(ECO_DIR)/reports
ECO_RESULTS = $(PNR_WORK)/results/asap7/rename_retire/eco
ECO_START = $(PNR_WORK)/results/asap7/rename_retire/base/6_final
ECO_LAYOUT = $(PNR_EXE) -threads $(THREADS) -exit
ECO_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# The patched copy is written file by file only where its content changed,
# so that an unchanged patch starts nothing again.
$(ECO_SOURCE)/.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	rm -rf $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched
	cp -r rtl tb $(ECO_DIR)/patched/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR)/patched -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	cd $(ECO_DIR)/patched && find rtl tb -type f | while read file; do \
	  mkdir -p $(abspath $(ECO_SOURCE))/$$(dirname $$file); \
	  cmp -s $$file $(abspath $(ECO_SOURCE))/$$file || cp $$file $(abspath $(ECO_SOURCE))/$$file; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/.stamp

# the same synthesis script on the patched copy
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_SOURCE)/.stamp $(SYNTH_SDC) tools/synth.tcl
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"
endif

eco-synth: $(ECO_NETLIST)

# The layout rules stand only where the base layout is the one in hand, as
# the ECO's own checks run with the ECO layout in its place.
ifneq ($(PNR_RESULTS),$(ECO_RESULTS))
# 1: the patch of the routed netlist, applied and swept
$(ECO_DIR)/edits.tsv: $(ECO_START).v $(ECO_NETLIST) scripts/eco_patch.py
	mkdir -p $(@D)
	set -o pipefail; python3 scripts/eco_patch.py --routed $(ECO_START).v --new $(ECO_NETLIST) --liberty $(PNR_SLOW_LIBS) \
	  --constant scan_en=0 --ignore-port 'scan_out*' --output $@.part | tee $(ECO_DIR)/edits.log
	mv $@.part $@

$(ECO_STAGES)/1_patch.odb: $(ECO_START).odb $(ECO_DIR)/edits.tsv eco/1_patch.tcl
	mkdir -p $(@D)
	ECO_LIBS="$(PNR_SLOW_LIBS)" ECO_START=$< ECO_EDITS=$(ECO_DIR)/edits.tsv ECO_OUT=$@.part \
	  ECO_OUT_NETS=$(ECO_STAGES)/1_nets.txt ECO_OUT_CELLS=$(ECO_STAGES)/1_cells.txt \
	  $(ECO_LAYOUT) eco/1_patch.tcl > $(ECO_STAGES)/1_patch.log 2>&1 || { tail -20 $(ECO_STAGES)/1_patch.log; exit 1; }
	grep '^eco:' $(ECO_STAGES)/1_patch.log
	mv $@.part $@

# 2: the new cells placed beside the logic they join, every start cell locked
$(ECO_STAGES)/2_place.odb: $(ECO_STAGES)/1_patch.odb eco/2_place.tcl
	ECO_IN=$< ECO_CELLS=$(ECO_STAGES)/1_cells.txt ECO_OUT=$@.part \
	  $(ECO_LAYOUT) eco/2_place.tcl > $(ECO_STAGES)/2_place.log 2>&1 || { tail -20 $(ECO_STAGES)/2_place.log; exit 1; }
	grep '^eco:' $(ECO_STAGES)/2_place.log
	mv $@.part $@

# 3: the new flops stitched into the scan chains
$(ECO_STAGES)/3_scan.odb: $(ECO_STAGES)/2_place.odb eco/3_scan.tcl
	ECO_IN=$< ECO_CELLS=$(ECO_STAGES)/1_cells.txt ECO_OUT=$@.part ECO_OUT_NETS=$(ECO_STAGES)/3_nets.txt \
	  $(ECO_LAYOUT) eco/3_scan.tcl > $(ECO_STAGES)/3_scan.log 2>&1 || { tail -20 $(ECO_STAGES)/3_scan.log; exit 1; }
	grep '^eco:' $(ECO_STAGES)/3_scan.log
	mv $@.part $@

# 4: the changed nets routed again
$(ECO_STAGES)/4_route.odb: $(ECO_STAGES)/3_scan.odb eco/4_route.tcl
	mkdir -p $(ECO_REPORTS)
	ECO_IN=$< ECO_NETS="$(ECO_STAGES)/1_nets.txt $(ECO_STAGES)/3_nets.txt" ECO_OUT=$@.part ECO_REPORTS=$(ECO_REPORTS) \
	  $(ECO_LAYOUT) eco/4_route.tcl > $(ECO_STAGES)/4_route.log 2>&1 || { tail -20 $(ECO_STAGES)/4_route.log; exit 1; }
	grep -E '^eco:|violations = ' $(ECO_STAGES)/4_route.log | tail -3
	mv $@.part $@

# 5: timing at both corners against the start; a miss stops the ECO for repair
eco_timing = ECO_LIBS="$(2)" ECO_CORNER=$(3) ECO_IN=$(1) PLATFORM_DIR=$(PNR_PLATFORM) $(4) \
	$(ECO_LAYOUT) eco/5_timing.tcl > $(5) 2>&1 || { tail -40 $(5); exit 1; }

$(ECO_STAGES)/5_timing.ok: $(ECO_START).odb $(ECO_STAGES)/4_route.odb eco/5_timing.tcl scripts/eco_timing.py \
	constraints/func.sdc flow/rc.tcl
	$(call eco_timing,$(ECO_START).odb,$(PNR_SLOW_LIBS),slow,,$(ECO_STAGES)/5_start_slow.log)
	$(call eco_timing,$(ECO_START).odb,$(PNR_FAST_LIBS),fast,,$(ECO_STAGES)/5_start_fast.log)
	$(call eco_timing,$(ECO_STAGES)/4_route.odb,$(PNR_SLOW_LIBS),slow,ECO_CELLS=$(ECO_STAGES)/1_cells.txt,$(ECO_STAGES)/5_eco_slow.log)
	$(call eco_timing,$(ECO_STAGES)/4_route.odb,$(PNR_FAST_LIBS),fast,ECO_CELLS=$(ECO_STAGES)/1_cells.txt,$(ECO_STAGES)/5_eco_fast.log)
	set -o pipefail; python3 scripts/eco_timing.py --start $(ECO_STAGES)/5_start_slow.log $(ECO_STAGES)/5_start_fast.log \
	  --eco $(ECO_STAGES)/5_eco_slow.log $(ECO_STAGES)/5_eco_fast.log | tee $(ECO_STAGES)/5_timing.txt
	touch $@

# 6: fill, then the flow's own report and stream-out of the ECO variant
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAGES)/4_route.odb $(ECO_STAGES)/5_timing.ok eco/6_fill.tcl
	mkdir -p $(@D)
	ECO_IN=$< ECO_OUT=$@.part ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(ECO_LAYOUT) eco/6_fill.tcl > $(ECO_STAGES)/6_fill.log 2>&1 || { tail -20 $(ECO_STAGES)/6_fill.log; exit 1; }
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $@.part $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(PNR_FLOW) FLOW_VARIANT=eco do-6_report
	$(PNR_FLOW) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds

endif

eco-layout: $(ECO_RESULTS)/6_final.odb

.PHONY: eco-source eco-synth eco-layout

# sign-off and own checks of the ECO layout
ECO_CONFIG = signoff/rename_retire_eco.toml
ECO_OUT = build/eco/signoff
ECO_CHECKS = build/eco/checks
ECO_CHECK_VARS = PNR_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_CHECKS) VIEW_DIR=$(abspath build/eco/views) \
	SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_OUT) SIGNOFF_RUN=rename_retire_eco \
	SHIFTED_CONFIG=signoff/rename_retire_eco_shifted.toml SYNTH_DIR=$(ECO_SYNTH_DIR) \
	RTL_FILES="$(ECO_RTL)" PLACED_DEF= UTILIZATION_NETLIST=$(ECO_NETLIST) POWER_RATIO_FLAGS=--plusargs

eco-views: $(ECO_RESULTS)/6_final.odb
	$(MAKE) views $(ECO_CHECK_VARS)

eco-own-checks: $(MACRO_LIB_COPY)
	$(MAKE) own-checks $(ECO_CHECK_VARS)

eco-signoff-run: $(MACRO_LIB_COPY)
	$(MAKE) signoff-run $(ECO_CHECK_VARS)

.PHONY: eco-views eco-own-checks eco-signoff-run

# pins and outline are frozen, so the abstract must be release 1.1's
eco-abstract:
	python3 scripts/compare_abstracts.py build/views/rename_retire.lef build/eco/views/rename_retire.lef

.PHONY: eco-abstract

# The router's own DRC report of the ECO route covers the whole die; it
# stands in for the windows that the sign-off deck's seeded draws do not reach.
eco-route-drc: $(ECO_STAGES)/4_route.odb
	python3 scripts/route_drc.py $(ECO_REPORTS)/route_drc.rpt

.PHONY: eco-route-drc
