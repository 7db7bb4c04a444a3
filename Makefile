# rename_retire: synthesis, layout, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk

SIGNOFF_CONFIG = signoff/rename_retire.toml
SIGNOFF_OUT = build/signoff

help:
	@echo "targets: synth layout route gds views bench early check-floorplan checks equiv signoff ci"

# rtl checks and the bench on the sign-off command's own simulator
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# layout stages
layout: pnr-place
route: pnr-route
gds: pnr-final

early: $(PNR_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

check-floorplan:
	$(MAKE) pnr-check PNR_STAGE=3_place

# own checks that the sign-off command does not make
checks: $(SYNTH_NETLIST)
	python3 scripts/netlist_stats.py $(SYNTH_NETLIST) --min-gated 92 --max-slvt 25

signoff:
	$(MAKE) synth
	$(MAKE) pnr-final
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/rename_retire
	$(MAKE) reset-sim scan-sim power-ratios

# the last netlist of the layout flow against the RTL
equiv-final: routed-netlist
	$(MAKE) equiv EQUIV_NETLIST=$(abspath build/checks/routed.v)

ci:
	bash scripts/ci.sh

.PHONY: help bench function layout route gds early check-floorplan checks equiv-final signoff ci
