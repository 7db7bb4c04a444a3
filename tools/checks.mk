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

# The synthesis models hold no clock gate, and the layout sizes gates up, so
# every size of the kit gets a copy of the gate model under its own name.
CLOCK_GATE_MODEL = tb/models/icg_model.v
CLOCK_GATE_CELLS = $(filter-out ICGx1_ASAP7_75t_L,$(sort $(shell sed -n 's/^MACRO \(ICG[A-Za-z0-9_]*\).*/\1/p' \
	$(filter %_1x_220121a.lef,$(PNR_LEFS)))))

$(CHECKS_DIR)/cells_icg.v: $(CLOCK_GATE_MODEL) tools/checks.mk
	mkdir -p $(@D)
	[ -n "$(CLOCK_GATE_CELLS)" ]
	for cell in $(CLOCK_GATE_CELLS); do \
	  sed -n '/^module ICGx1_ASAP7_75t_L/,/^endmodule/p' $(CLOCK_GATE_MODEL) | sed "s/ICGx1_ASAP7_75t_L/$$cell/"; \
	done > $@.part
	mv $@.part $@

CHECK_MODELS = $(SYNTH_DIR)/cells.v $(CHECKS_DIR)/cells_seq.v $(CHECKS_DIR)/cells_icg.v
SIMULATE_CHECK = timeout $(CHECKS_TIMEOUT_S) $(SIMULATE) --threads $(CHECKS_THREADS) --timescale 1ns/1ps
SIMULATE_CHECK_NETLIST = timeout $(CHECKS_TIMEOUT_S) $(SIMULATE_NETLIST) -v $(CHECKS_DIR)/cells_seq.v \
	-v $(CHECKS_DIR)/cells_icg.v --threads $(CHECKS_THREADS) --timescale 1ns/1ps

# the routed netlist
# The final database counts only while it is newer than the routed one, so
# that a layout routed again is not judged by the finish of an earlier one.
ROUTED_DB ?= $(shell final=$(PNR_RESULTS)/6_final.odb; routed=$(PNR_RESULTS)/5_route.odb; \
	if [ -e $$final ] && ! [ $$routed -nt $$final ]; then echo $$final; else echo $$routed; fi)
ROUTED_NETLIST = $(CHECKS_DIR)/routed.v

$(ROUTED_NETLIST): $(ROUTED_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@.part $(PNR_EXE) -threads $(CHECKS_THREADS) -exit scripts/write_netlist.tcl \
	  > $(CHECKS_DIR)/routed.log 2>&1 || { tail -20 $(CHECKS_DIR)/routed.log; exit 1; }
	mv $@.part $@

routed-netlist: $(ROUTED_NETLIST)

# reset from an unknown state
# The bench releases the core reset at 49.6 ns and the ring reset at 40 ns.
# The activity from 60 ns on gives the time that each net spends unknown,
# which shows registers that the reset left unknown.
RESET_BENCH = tests/cases/rename_retire_reset_tb.sv
RESET_SETTLED_PS = 60000
NETLIST ?= $(ROUTED_NETLIST)

reset-sim: $(RTL_FILES) $(RESET_BENCH) scripts/reset_unknowns.py
	mkdir -p $(CHECKS_DIR)/reset
	rm -f $(CHECKS_DIR)/reset/rtl.saif
	$(SIMULATE_CHECK) $(addprefix -v ,$(MODEL_FILES)) $(RTL_FILES) $(RESET_BENCH) --top rename_retire_reset_tb \
	  --activity $(CHECKS_DIR)/reset/rtl.saif --activity-from $(RESET_SETTLED_PS) \
	  > $(CHECKS_DIR)/reset/rtl.log 2>&1; $(call check_run,$(CHECKS_DIR)/reset/rtl.log,RESET PASS)
	set -o pipefail; python3 scripts/reset_unknowns.py $(CHECKS_DIR)/reset/rtl.saif | tee $(CHECKS_DIR)/reset/rtl_unknown.txt

reset-sim-netlist: $(NETLIST) $(CHECK_MODELS) $(RESET_BENCH) scripts/reset_unknowns.py
	mkdir -p $(CHECKS_DIR)/reset
	rm -f $(CHECKS_DIR)/reset/netlist.saif
	$(SIMULATE_CHECK_NETLIST) $(NETLIST) $(RESET_BENCH) --top rename_retire_reset_tb \
	  --activity $(CHECKS_DIR)/reset/netlist.saif --activity-from $(RESET_SETTLED_PS) \
	  > $(CHECKS_DIR)/reset/netlist.log 2>&1; $(call check_run,$(CHECKS_DIR)/reset/netlist.log,RESET PASS)
	set -o pipefail; python3 scripts/reset_unknowns.py $(CHECKS_DIR)/reset/netlist.saif --netlist $(NETLIST) \
	  | tee $(CHECKS_DIR)/reset/netlist_unknown.txt

# scan shift through the routed netlist
SCAN_NETLIST ?= $(ROUTED_NETLIST)
SCAN_BENCH = tests/cases/rename_retire_scan_tb.sv

scan-sim: $(SCAN_NETLIST) $(CHECK_MODELS) $(SCAN_BENCH) scripts/scan_chains.py
	mkdir -p $(CHECKS_DIR)/scan
	rm -f $(CHECKS_DIR)/scan/chains.memh
	set -o pipefail; python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains 16 --ring-chain 15 \
	  --lengths $(CHECKS_DIR)/scan/chains.memh | tee $(CHECKS_DIR)/scan/chains.txt
	$(SIMULATE_CHECK_NETLIST) $(SCAN_NETLIST) $(SCAN_BENCH) --top rename_retire_scan_tb \
	  +chains=$(CHECKS_DIR)/scan/chains.memh > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	  $(call check_run,$(CHECKS_DIR)/scan/sim.log,SCAN PASS)

# standard-cell power at idle and quarter load against full load
power-ratios:
	python3 scripts/power_ratios.py --config $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(POWER_RATIO_FLAGS)

.PHONY: reset-sim reset-sim-netlist routed-netlist scan-sim power-ratios
