FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP ?= rename_retire
WINDOW ?= 512
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
MODEL_FILES ?= tb/models/fakeregfile_64x64.v tb/models/icg_model.v

# libraries at the slow corner
# The LVT sequential library comes first because it sets the units (ps, fF) and gives every flop and clock gate.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LOGIC = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SIMPLE_%_SS_nldm_211120.lib.gz
LIBERTY = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
          $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_LOGIC)))) \
          $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/rtl.f: $(RTL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(dir $(SYNTH_SDC))periods.tcl tools/synth.tcl
	rm -f $@
	/usr/bin/time -f 'elapsed %e s, peak %M kB' \
	  gatesyn tools/synth.tcl top=$(TOP) window=$(WINDOW) threads=$(THREADS) files=$(SYNTH_DIR)/rtl.f \
	  sdc=$(SYNTH_SDC) out=$(SYNTH_DIR) liberty="$(LIBERTY)" > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-04|Warning|Error|cells|registers|area|worst|elapsed)' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

synth-lint:
	gatesyn lint --rules chip --top $(TOP) -G W=$(WINDOW) $(addprefix --ours ,$(MODEL_FILES)) $(RTL_FILES)

# simulation
# The kit ships RVT models only, so netlists run on models written from the same Liberty files as synthesis.
SIMULATE = poppy sim
SIMULATE_NETLIST = poppy sim -nospecify -v $(SYNTH_DIR)/cells.v $(addprefix -v ,$(MODEL_FILES))

$(SYNTH_DIR)/cells.v: tools/tools.mk
	mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(filter-out %fakeregfile_64x64.lib,$(LIBERTY))) -o $@

cell-models: $(SYNTH_DIR)/cells.v

# equivalence
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600

# The checker refuses paths through links, and build is one, so the job runs in the resolved folder.
# the layout resizes flops into every flavour, so the check reads all sequential libraries
EQUIV_LIBERTY = $(LIBERTY) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/rtl.f
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	folder=$$(cd $(EQUIV_DIR) && pwd -P); \
	python3 tools/equiv_job.py --top $(TOP) --window $(WINDOW) --threads $(THREADS) --wall $(EQUIV_WALL_S) \
	  --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) --rtl $(SYNTH_DIR)/rtl.f --folder $$folder \
	  --liberty $(EQUIV_LIBERTY) || exit 1; \
	cd $$folder && /usr/bin/time -f 'elapsed %e s, peak %M kB' eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -30 eqcheck.out; exit $$status

.PHONY: synth synth-lint cell-models equiv
