# hand-off views of the routed block
VIEW_DIR ?= $(abspath build/views)
VIEW_STAGE ?= 6_final
VIEW_DB = $(PNR_RESULTS)/$(VIEW_STAGE).odb
VIEW_GDS = $(PNR_RESULTS)/6_final.gds
VIEW_THREADS ?= 4
VIEW_TIMEOUT_S ?= 1800
VIEW_LOGS = $(VIEW_DIR)/logs
VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) VIEW_RULES=$(PNR_PLATFORM)/rcx_patterns.rules

# A session passes on exit status 0 and on every file that it was to write.
view_session = timeout $(VIEW_TIMEOUT_S) env $(1) > $(VIEW_LOGS)/$(2).log 2>&1 \
	|| { tail -20 $(VIEW_LOGS)/$(2).log; exit 1; }; \
	for file in $(3); do [ -s $$file ] || { echo "$(2): $$file was not written"; exit 1; }; done
view_laypnr = $(PNR_EXE) -threads $(VIEW_THREADS) -exit scripts/write_views.tcl

VIEW_BASE = $(VIEW_DIR)/rename_retire
VIEW_SCRIPTS = scripts/write_views.tcl

# The timing views are written without the driving cells, which would
# otherwise count the driver's delay into every arc.
$(VIEW_DIR)/periods.tcl: $(PNR_SDC_PERIODS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/timing_model.sdc: $(PNR_SDC) $(VIEW_DIR)/periods.tcl
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	grep -q '^set_driving_cell' $<
	! grep -q 'set_driving_cell' $@

$(VIEW_BASE)_slow.lib $(VIEW_BASE)_slow.spef $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).def &: $(VIEW_DB) $(VIEW_DIR)/timing_model.sdc $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	$(call view_session,VIEW_LIBS="$(PNR_SLOW_LIBS)" VIEW_CORNER=slow VIEW_SDC=$(VIEW_DIR)/timing_model.sdc \
	  $(VIEW_ENV) $(view_laypnr),slow,$(VIEW_BASE)_slow.lib $(VIEW_BASE)_slow.spef $(VIEW_BASE).lef $(VIEW_BASE).v \
	  $(VIEW_BASE).def)

$(VIEW_BASE)_fast.lib $(VIEW_BASE)_fast.spef &: $(VIEW_DB) $(VIEW_DIR)/timing_model.sdc $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	$(call view_session,VIEW_LIBS="$(PNR_FAST_LIBS)" VIEW_CORNER=fast VIEW_SDC=$(VIEW_DIR)/timing_model.sdc \
	  $(VIEW_ENV) $(view_laypnr),fast,$(VIEW_BASE)_fast.lib $(VIEW_BASE)_fast.spef)

$(VIEW_BASE)_%.sdc: $(VIEW_DB) $(VIEW_BASE)_slow.spef constraints/%.sdc $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	$(call view_session,VIEW_LIBS="$(PNR_SLOW_LIBS)" VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc \
	  $(VIEW_ENV) $(view_laypnr),$*,$@)

$(VIEW_BASE).gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

VIEW_FILES = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v \
	$(foreach corner,slow fast,$(VIEW_BASE)_$(corner).lib $(VIEW_BASE)_$(corner).spef) \
	$(foreach mode,func shift,$(VIEW_BASE)_$(mode).sdc)

views: $(VIEW_FILES)

# Read-back: the netlist with its parasitics, then the abstract and the
# timing model in a top, at each corner. The budgets condition times the
# ports with the functional constraints, the bare one without the driving
# cells, as the models were written.
VIEW_CHECK = $(VIEW_DIR)/check
VIEW_CONDITIONS = budgets bare
VIEW_SLOW_CELLS = $(filter %INVBUF_LVT_SS_nldm_220122.lib.gz,$(PNR_SLOW_LIBS))
VIEW_FAST_CELLS = $(filter %INVBUF_LVT_FF_nldm_220122.lib.gz,$(PNR_FAST_LIBS))
view_corner = $(word 1,$(subst _, ,$(1)))
view_condition = $(word 2,$(subst _, ,$(1)))

$(VIEW_CHECK)/netlist_%.log: $(VIEW_BASE).v $(VIEW_BASE)_slow.spef $(VIEW_BASE)_fast.spef $(PNR_SDC) \
	  $(VIEW_DIR)/timing_model.sdc scripts/read_views_netlist.tcl scripts/read_views_groups.tcl
	mkdir -p $(@D)
	VIEW_LEFS="$(PNR_LEFS)" VIEW_LIBS="$(if $(filter slow,$(call view_corner,$*)),$(PNR_SLOW_LIBS),$(PNR_FAST_LIBS))" \
	  VIEW_NETLIST=$(VIEW_BASE).v VIEW_SPEF=$(VIEW_BASE)_$(call view_corner,$*).spef \
	  VIEW_SDC=$(if $(filter bare,$(call view_condition,$*)),$(VIEW_DIR)/timing_model.sdc,$(PNR_SDC)) \
	  VIEW_REFERENCE=$(VIEW_CHECK)/reference_$*.tcl \
	  timeout $(VIEW_TIMEOUT_S) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/read_views_netlist.tcl \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

$(VIEW_CHECK)/top_%.log: $(VIEW_CHECK)/netlist_%.log $(VIEW_BASE).lef $(VIEW_BASE)_slow.lib $(VIEW_BASE)_fast.lib \
	  scripts/read_views_top.tcl scripts/read_views_groups.tcl
	VIEW_CELLS="$(if $(filter slow,$(call view_corner,$*)),$(VIEW_SLOW_CELLS),$(VIEW_FAST_CELLS))" \
	  VIEW_LIB=$(VIEW_BASE)_$(call view_corner,$*).lib VIEW_DRIVER=$(if $(filter bare,$(call view_condition,$*)),0,1) \
	  VIEW_LEFS="$(firstword $(PNR_LEFS)) $(VIEW_BASE).lef" VIEW_TOP=$(VIEW_CHECK)/top_$*.v \
	  VIEW_REFERENCE=$(VIEW_CHECK)/reference_$*.tcl \
	  timeout $(VIEW_TIMEOUT_S) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/read_views_top.tcl \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

VIEW_CHECK_LOGS = $(foreach corner,slow fast,$(foreach condition,$(VIEW_CONDITIONS), \
	$(VIEW_CHECK)/netlist_$(corner)_$(condition).log $(VIEW_CHECK)/top_$(corner)_$(condition).log))

views-check: $(VIEW_CHECK_LOGS) $(VIEW_BASE).def $(VIEW_BASE).lef scripts/read_views.py
	python3 scripts/read_views.py --check $(VIEW_CHECK) --def $(VIEW_BASE).def --lef $(VIEW_BASE).lef

.PHONY: views views-check
