# HAND-OFF VIEWS
# The views of one release's final database. make views writes release 1.1's and
# make views-release-1-0 release 1.0's (eco/tap_zero/eco.mk).
VIEWS      ?= build/views/release_1_0
VIEWS_DB   ?= $(BUILD)/final.odb
VIEWS_SPEF ?= $(BUILD)/final.spef
VIEWS_GDS  ?= $(BUILD)/final.gds
# Each corner runs in a session of its own with one thread, so the three can run side by side.
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# Typical twins (TT, 0.70 V, 25 C) of the slow libraries
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
ss_LIBS := $(SLOW_LIBS)
tt_LIBS := $(TYPICAL_LIBS)
ff_LIBS := $(FAST_LIBS)

CORNER_VIEWS := $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v $(VIEWS)/$(TOP).lef
TIMING_VIEWS := $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner).lib)
ARRIVAL_VIEWS := $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner)_outputs.txt)
TWIN_VIEWS    := $(foreach corner,ss tt ff,$(foreach edge,early late,$(VIEWS)/$(TOP)_$(corner)_$(edge).lib))

.PHONY: release-views timing-views

MODE_VIEWS := $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

release-views: $(TIMING_VIEWS) $(ARRIVAL_VIEWS) $(TWIN_VIEWS) $(CORNER_VIEWS) $(MODE_VIEWS) $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).gds \
  gray-views

timing-views: $(TIMING_VIEWS) $(ARRIVAL_VIEWS) $(TWIN_VIEWS)

# write_timing_model adds the driving cell of a clock port to every arc of that clock, so the
# models are built from a copy of the constraints whose driving cell leaves out the clock ports.
$(VIEWS)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@
	test "$$(grep -c '^set_driving_cell' $@)" = "$$(grep -c '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@)"

$(VIEWS)/$(TOP)_ss.lib $(CORNER_VIEWS) &: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS)/model.sdc flow/views.tcl flow/views_open.tcl $(SLOW_LIBS) $(MACRO_LIBS)
	VIEWS_CORNER=ss VIEWS_LIBS="$(ss_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=$(VIEWS)/model.sdc VIEWS_DIR=$(VIEWS) \
	  $(VIEWS_OPENROAD) -log $(VIEWS)/ss.log flow/views.tcl
	flow/check_log.sh $(VIEWS)/ss.log

$(VIEWS)/$(TOP)_tt.lib: $(TYPICAL_LIBS)
$(VIEWS)/$(TOP)_ff.lib: $(FAST_LIBS)

$(VIEWS)/$(TOP)_tt.lib $(VIEWS)/$(TOP)_ff.lib: $(VIEWS)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS)/model.sdc flow/views.tcl flow/views_open.tcl $(MACRO_LIBS)
	VIEWS_CORNER=$* VIEWS_LIBS="$($*_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=$(VIEWS)/model.sdc VIEWS_DIR=$(VIEWS) \
	  $(VIEWS_OPENROAD) -log $(VIEWS)/$*.log flow/views.tcl
	flow/check_log.sh $(VIEWS)/$*.log

# The Liberty models give each output only its latest clock-to-output. These reports give the
# earliest and latest arrival at every clocked output, one session a corner, from the same
# database, parasitics and constraints (flow/output_arrivals.tcl).
$(VIEWS)/$(TOP)_ss_outputs.txt: $(SLOW_LIBS)
$(VIEWS)/$(TOP)_tt_outputs.txt: $(TYPICAL_LIBS)
$(VIEWS)/$(TOP)_ff_outputs.txt: $(FAST_LIBS)

$(ARRIVAL_VIEWS): $(VIEWS)/$(TOP)_%_outputs.txt: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS)/model.sdc flow/output_arrivals.tcl flow/views_open.tcl $(MACRO_LIBS)
	VIEWS_CORNER=$* VIEWS_LIBS="$($*_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=$(VIEWS)/model.sdc OUTPUT_ARRIVALS=$@.new \
	  $(VIEWS_OPENROAD) -log $(VIEWS)/$*_outputs.log flow/output_arrivals.tcl
	flow/check_log.sh $(VIEWS)/$*_outputs.log
	mv $@.new $@

# The early (hold) and late (setup) twins of each model: every clocked output's
# clock-to-output moved to its earliest, or latest, arrival at the constraints' 5 fF load
# (scripts/twin_liberty.py). A top level reads the late twin with read_liberty -max and the
# early twin with read_liberty -min.
$(filter %_early.lib,$(TWIN_VIEWS)): $(VIEWS)/$(TOP)_%_early.lib: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%_outputs.txt \
  scripts/twin_liberty.py scripts/compare_views.py
	python3 scripts/twin_liberty.py $(wordlist 1,2,$^) $@ --edge early --top $(TOP) --load-ff 5

$(filter %_late.lib,$(TWIN_VIEWS)): $(VIEWS)/$(TOP)_%_late.lib: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%_outputs.txt \
  scripts/twin_liberty.py scripts/compare_views.py
	python3 scripts/twin_liberty.py $(wordlist 1,2,$^) $@ --edge late --top $(TOP) --load-ff 5

# The twins as a chip would read them: a top level with one receiving flop on every clocked
# output, timed in OpenSTA at each corner against the block's own arrivals
# (scripts/check_twin_views.py). The negative case reads the unchanged model as both twins,
# whose single arc is later than the block's earliest arrivals.
TWIN_RECEIVER := DFFHQNx1_ASAP7_75t_R
TWIN_CHECK = python3 scripts/check_twin_views.py $(VIEWS) --top $(TOP) --corner $(corner) \
  --receiver-lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(shell echo $(corner) | tr a-z A-Z)_nldm_220123.lib \
  --receiver $(TWIN_RECEIVER)

.PHONY: check-views check-views-negative

check-views: $(TWIN_VIEWS)
	$(foreach corner,ss tt ff,$(TWIN_CHECK) --out $(VIEWS)/twin_check_$(corner) &&) true

check-views-negative: $(TWIN_VIEWS)
	! $(foreach corner,ss,$(TWIN_CHECK) --out $(VIEWS)/twin_check_negative \
	  --min-lib $(VIEWS)/$(TOP)_$(corner).lib --max-lib $(VIEWS)/$(TOP)_$(corner).lib) > $(VIEWS)/twin_check_negative.txt
	grep 'outside the limits' $(VIEWS)/twin_check_negative.txt | sed 's/^/negative case, failure intended: /'
	grep -q '^check_twin_views: FAIL .*: earliest arrival at the receiver' $(VIEWS)/twin_check_negative.txt

$(VIEWS)/$(TOP).spef: $(VIEWS_SPEF)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(VIEWS_GDS)
	cp $< $@

# The constraints of each mode as sign-off reads them, with the port budgets resolved.
$(VIEWS)/$(TOP)_func.sdc: $(FUNC_SDC)
$(VIEWS)/$(TOP)_shift.sdc: $(SHIFT_SDC)
$(MODE_VIEWS): $(VIEWS)/$(TOP)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/views_sdc.tcl flow/views_open.tcl $(SLOW_LIBS)
	@mkdir -p $(@D)
	VIEWS_MODE=$* VIEWS_SDC=$(filter %.sdc,$^) VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_DIR=$(VIEWS) $(VIEWS_OPENROAD) -log $(VIEWS)/$*_sdc.log flow/views_sdc.tcl
	flow/check_log.sh $(VIEWS)/$*_sdc.log

# The Gray bus report at SS, TT and FF goes with the views.
.PHONY: gray-views
gray-views:
	$(MAKE) --no-print-directory check-gray REPORT_DIR=$(VIEWS)/gray REPORT_DB=$(VIEWS_DB) REPORT_SPEF=$(VIEWS_SPEF)
