# rename_retire: synthesis, layout, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/pnr.mk
include tools/views.mk
include tools/checks.mk

SIGNOFF_CONFIG = signoff/rename_retire_1300.toml
SIGNOFF_OUT = build/signoff
MACRO_LIB_COPY = build/macros/fakeregfile_64x64.lib
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

help:
	@echo "targets: synth layout route gds views views-check bench early check-floorplan checks own-checks equiv signoff ci"

# rtl checks and the bench on the sign-off command's own simulator
bench: $(MACRO_LIB_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function: $(MACRO_LIB_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# macro power model for sign-off
$(MACRO_LIB_COPY): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib scripts/macro_liberty.py
	python3 scripts/macro_liberty.py $< $@

macro-lib: $(MACRO_LIB_COPY)

# layout stages
layout: pnr-place
route: pnr-route
gds: pnr-final

early: $(PNR_RESULTS)/3_place.def $(MACRO_LIB_COPY)
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

check-floorplan:
	$(MAKE) pnr-check PNR_STAGE=3_place

# own checks that the sign-off command does not make
QUICK_CHECKS = netlist-synth netlist-routed utilization scan-sim reset-sim reset-sim-netlist
OWN_CHECKS = $(QUICK_CHECKS) views-read-back abstract ir-shifted power-ratios

# the eight read-back sessions of the views, four at a time
views-read-back:
	$(MAKE) -j4 views-check

# Outline and pins stay those of release 1.2, whose abstract the table holds.
ABSTRACT_REFERENCE = tests/cases/abstract_release_1.2.tsv

abstract: $(VIEW_DIR)/rename_retire.lef
	python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $<

# A pending row opens the ir check of an --only run, so its items decide.
SHIFTED_CONFIG ?= signoff/rename_retire_1300_shifted.toml

ir-shifted: $(MACRO_LIB_COPY)
	rm -f $(SIGNOFF_OUT)/ir-shifted/report.json
	signoff run $(SHIFTED_CONFIG) --only ir --out $(SIGNOFF_OUT)/ir-shifted; \
	  python3 scripts/signoff_items.py $(SIGNOFF_OUT)/ir-shifted/report.json ir

# the bench runs quarter and idle load only chained, so the workloads go in as plusargs
POWER_RATIO_FLAGS ?= --plusargs

power-ratios: $(MACRO_LIB_COPY)

# The synthesized netlist is read as it stands, because a rule for it would
# start synthesis whenever the RTL is newer.
netlist-synth:
	python3 scripts/netlist_stats.py $(SYNTH_NETLIST) --min-gated 92 --max-slvt 25

netlist-routed: $(ROUTED_NETLIST)
	python3 scripts/netlist_stats.py $< --min-gated 92 --max-slvt 25

ROUTED_DEF ?= $(ROUTED_DB:.odb=.def)
PLACED_DEF ?= $(PNR_RESULTS)/3_place.def

UTILIZATION_NETLIST ?= $(PNR_RESULTS)/1_2_yosys.v

utilization: $(ROUTED_DEF) $(PLACED_DEF)
	python3 scripts/utilization.py $^ --netlist $(UTILIZATION_NETLIST) $(addprefix --lef ,$(PNR_LEFS))

# cells of the routed netlist by origin, and hold chains by the pin they end at
census: $(ROUTED_NETLIST)
	python3 scripts/repair_census.py $< $(addprefix --lef ,$(PNR_LEFS)) --details $(CHECKS_DIR)/hold_chains.tsv

# Every check runs even after a failure, and the summary names each one.
define run_checks
mkdir -p $(CHECKS_DIR)/own; \
failed=(); \
for check in $(1); do \
  start=$$SECONDS; \
  if $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/own/$$check.log 2>&1; then \
    printf '%-18s passed in %d s\n' $$check $$((SECONDS - start)); \
  else \
    failed+=($$check); \
    printf '%-18s FAILED in %d s, last lines of %s:\n' $$check $$((SECONDS - start)) $(CHECKS_DIR)/own/$$check.log; \
    tail -12 $(CHECKS_DIR)/own/$$check.log | sed 's/^/    | /'; \
  fi; \
done; \
echo "$$(( $(words $(1)) - $${#failed[@]} )) passed, $${#failed[@]} failed"; \
[ $${#failed[@]} -eq 0 ]
endef

checks:
	@$(call run_checks,$(QUICK_CHECKS))

own-checks: $(MACRO_LIB_COPY)
	@$(call run_checks,$(OWN_CHECKS))

# Only SIGNOFF PASS counts, because OPEN and PARTIAL also exit with 0.
SIGNOFF_RUN ?= rename_retire_1300

signoff-run: $(MACRO_LIB_COPY)
	mkdir -p $(CHECKS_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_RUN) | tee $(CHECKS_DIR)/signoff.log; \
	  grep -q '^SIGNOFF PASS' $(CHECKS_DIR)/signoff.log

# worst setup and hold from scan_en to each clock in shift mode, on the
# routed netlist and the parasitics of a sign-off run
PORT_RUN ?= $(SIGNOFF_OUT)/$(SIGNOFF_RUN)

scan-enable-slacks:
	for corner in SS FF; do \
	  libs="$(PNR_SLOW_LIBS)"; [ $$corner = FF ] && libs="$(PNR_FAST_LIBS)"; \
	  PORT_LIBS="$$libs" PORT_NETLIST=$(PORT_RUN)/layout/final.v PORT_TOP=rename_retire \
	    PORT_SPEF=$(PORT_RUN)/parasitics/$$corner.spef PORT_SDC=constraints/shift.sdc PORT_NAME=scan_en \
	    timeout 1200 sta -no_init -no_splash -exit scripts/port_slacks.tcl > $(CHECKS_DIR)/port_slacks_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/port_slacks_$$corner.log; exit 1; }; \
	  sed -n "s/^PORT/$$corner/p" $(CHECKS_DIR)/port_slacks_$$corner.log; \
	done

# synthesis, layout and views from the sources, then sign-off and every own check
signoff: $(MACRO_LIB_COPY)
	$(MAKE) synth
	$(MAKE) pnr-final
	$(MAKE) views
	@$(call run_checks,signoff-run $(OWN_CHECKS))

# the last netlist of the layout flow against the RTL
equiv-final: routed-netlist
	$(MAKE) equiv EQUIV_NETLIST=$(abspath build/checks/routed.v)

# two builds' streams, record by record with their dates left out
GDS_FIRST ?=
GDS_SECOND ?= $(PNR_RESULTS)/6_final.gds
gds-compare:
	python3 scripts/gds_compare.py $(GDS_FIRST) $(GDS_SECOND)

ci:
	bash scripts/ci.sh

.PHONY: census macro-lib help bench function layout route gds early check-floorplan checks own-checks ir-shifted \
	netlist-synth netlist-routed utilization views-read-back abstract signoff-run scan-enable-slacks equiv-final signoff \
	gds-compare ci
