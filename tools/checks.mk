CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT_S ?= 1800

# A run passes on exit status 0 and on its own last line, so that a crash
# or a time-out that leaves the status at 0 still fails.
check_run = status=$$?; tail -20 $(1); [ $$status -eq 0 ] && [ "$$(tail -1 $(1))" = "$(2)" ]

# The layout resizes flops into the RVT and SLVT libraries, which the
# models of cell-models leave out.
$(CHECKS_DIR)/cells_seq.v: tools/checks.mk
	mkdir -p $(@D)
	gatesyn models $(foreach vt,RVT SLVT,--lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) -o $@

CHECK_MODELS = $(SYNTH_DIR)/cells.v $(CHECKS_DIR)/cells_seq.v
SIMULATE_CHECK = timeout $(CHECKS_TIMEOUT_S) $(SIMULATE) --threads $(CHECKS_THREADS) --timescale 1ns/1ps
SIMULATE_CHECK_NETLIST = timeout $(CHECKS_TIMEOUT_S) $(SIMULATE_NETLIST) -v $(CHECKS_DIR)/cells_seq.v \
	--threads $(CHECKS_THREADS) --timescale 1ns/1ps

# reset from an unknown state
RESET_BENCH = tests/cases/rename_retire_reset_tb.sv
NETLIST ?= $(SYNTH_NETLIST)

reset-sim: $(RTL_FILES) $(RESET_BENCH)
	mkdir -p $(CHECKS_DIR)/reset
	$(SIMULATE_CHECK) $(addprefix -v ,$(MODEL_FILES)) $(RTL_FILES) $(RESET_BENCH) --top rename_retire_reset_tb \
	  > $(CHECKS_DIR)/reset/rtl.log 2>&1; $(call check_run,$(CHECKS_DIR)/reset/rtl.log,RESET PASS)

reset-sim-netlist: $(NETLIST) $(CHECK_MODELS) $(RESET_BENCH)
	mkdir -p $(CHECKS_DIR)/reset
	$(SIMULATE_CHECK_NETLIST) $(NETLIST) $(RESET_BENCH) --top rename_retire_reset_tb \
	  > $(CHECKS_DIR)/reset/netlist.log 2>&1; $(call check_run,$(CHECKS_DIR)/reset/netlist.log,RESET PASS)

# scan shift through the routed netlist
ROUTED_DB ?= $(firstword $(wildcard $(PNR_RESULTS)/6_final.odb) $(PNR_RESULTS)/5_route.odb)
ROUTED_NETLIST = $(CHECKS_DIR)/routed.v
SCAN_NETLIST ?= $(ROUTED_NETLIST)
SCAN_BENCH = tests/cases/rename_retire_scan_tb.sv

$(ROUTED_NETLIST): $(ROUTED_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@.part $(PNR_EXE) -threads $(CHECKS_THREADS) -exit scripts/write_netlist.tcl \
	  > $(CHECKS_DIR)/routed.log 2>&1 || { tail -20 $(CHECKS_DIR)/routed.log; exit 1; }
	mv $@.part $@

routed-netlist: $(ROUTED_NETLIST)

scan-sim: $(SCAN_NETLIST) $(CHECK_MODELS) $(SCAN_BENCH) scripts/scan_chains.py
	mkdir -p $(CHECKS_DIR)/scan
	rm -f $(CHECKS_DIR)/scan/chains.memh
	set -o pipefail; python3 scripts/scan_chains.py $(SCAN_NETLIST) --lengths $(CHECKS_DIR)/scan/chains.memh \
	  | tee $(CHECKS_DIR)/scan/chains.txt
	$(SIMULATE_CHECK_NETLIST) $(SCAN_NETLIST) $(SCAN_BENCH) --top rename_retire_scan_tb \
	  +chains=$(CHECKS_DIR)/scan/chains.memh > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	  $(call check_run,$(CHECKS_DIR)/scan/sim.log,SCAN PASS)

# standard-cell power at idle and quarter load against full load
power-ratios:
	python3 scripts/power_ratios.py --config $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)

.PHONY: reset-sim reset-sim-netlist routed-netlist scan-sim power-ratios
