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
INPUT_VIEWS   := $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner)_inputs.txt)

.PHONY: release-views timing-views

MODE_VIEWS := $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

release-views: $(TIMING_VIEWS) $(ARRIVAL_VIEWS) $(TWIN_VIEWS) $(INPUT_VIEWS) $(CORNER_VIEWS) $(MODE_VIEWS) $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).gds \
  gray-views

timing-views: $(TIMING_VIEWS) $(ARRIVAL_VIEWS) $(TWIN_VIEWS) $(INPUT_VIEWS)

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

# The window in which each clocked input may change at each corner, from the block's own
# timing (flow/input_requirements.tcl), one session a corner. Its constraints are the model's
# with every input delay taken from the clock port's edge in place of the tree's mean arrival,
# so that no launching clock path shares the tree with the capturing one.
$(VIEWS)/input.sdc: $(VIEWS)/model.sdc
	sed -e '/^ *set_input_delay/ s/{\*}\$$core /-clock core_clk /' \
	    -e '/^ *set_input_delay/ s/{\*}\$$host /-clock hclk /' $< > $@
	! grep -n 'set_input_delay.*{\*}' $@
	test "$$(grep -c '^ *set_input_delay' $@)" = "$$(grep -c '^ *set_input_delay' $<)"

$(VIEWS)/$(TOP)_ss_inputs.txt: $(SLOW_LIBS)
$(VIEWS)/$(TOP)_tt_inputs.txt: $(TYPICAL_LIBS)
$(VIEWS)/$(TOP)_ff_inputs.txt: $(FAST_LIBS)

$(INPUT_VIEWS): $(VIEWS)/$(TOP)_%_inputs.txt: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS)/input.sdc flow/input_requirements.tcl \
  flow/input_requirements_procs.tcl flow/views_open.tcl $(MACRO_LIBS)
	VIEWS_CORNER=$* VIEWS_LIBS="$($*_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=$(VIEWS)/input.sdc INPUT_REQUIREMENTS=$@.new \
	  $(VIEWS_OPENROAD) -log $(VIEWS)/$*_inputs.log flow/input_requirements.tcl
	flow/check_log.sh $(VIEWS)/$*_inputs.log
	mv $@.new $@

# The early (hold) and late (setup) twins of each model: every clocked output's
# clock-to-output moved to its earliest, or latest, arrival at the constraints' 5 fF load, and
# every clocked input's setup and hold constraints moved to the block's own window, as the
# plain model reads in a top level with the constraints' clocks, derates and driving cell
# (scripts/twin_liberty.py, scripts/check_input_views.py --measure-only). A top level reads the
# late twin with read_liberty -max and the early twin with read_liberty -min.
$(VIEWS)/model_inputs_%/chip_inputs.txt: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%_inputs.txt $(VIEWS)/$(TOP).sdc \
  scripts/check_input_views.py flow/input_requirements_procs.tcl
	$(call INPUT_CHECK,$*) --out $(@D) --min-lib $< --max-lib $< --measure-only

$(filter %_early.lib,$(TWIN_VIEWS)): $(VIEWS)/$(TOP)_%_early.lib: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%_outputs.txt \
  $(VIEWS)/$(TOP)_%_inputs.txt $(VIEWS)/model_inputs_%/chip_inputs.txt \
  scripts/twin_liberty.py scripts/compare_views.py scripts/check_input_views.py
	python3 scripts/twin_liberty.py $(wordlist 1,2,$^) $@ --edge early --top $(TOP) --load-ff 5 \
	  --inputs $(word 3,$^) --model-inputs $(word 4,$^)

$(filter %_late.lib,$(TWIN_VIEWS)): $(VIEWS)/$(TOP)_%_late.lib: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%_outputs.txt \
  $(VIEWS)/$(TOP)_%_inputs.txt $(VIEWS)/model_inputs_%/chip_inputs.txt \
  scripts/twin_liberty.py scripts/compare_views.py scripts/check_input_views.py
	python3 scripts/twin_liberty.py $(wordlist 1,2,$^) $@ --edge late --top $(TOP) --load-ff 5 \
	  --inputs $(word 3,$^) --model-inputs $(word 4,$^)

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

# The models' setup and hold arcs at the inputs as a chip reads them: a top level whose ports
# wire straight to the block, the late twin under read_liberty -max and the early one under
# read_liberty -min, timed in OpenSTA at each corner against the block's own window at every
# clocked input (scripts/check_input_views.py). The negative case reads the plain SS model as
# both twins, which leaves out the block's derates and allows later and earlier arrivals than
# the block meets.
INPUT_CHECK = python3 scripts/check_input_views.py $(VIEWS) --top $(TOP) --corner $(1) \
  --cell-lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(shell echo $(1) | tr a-z A-Z)_nldm_220122.lib.gz

.PHONY: check-input-views check-input-views-negative

check-input-views: $(TWIN_VIEWS) $(INPUT_VIEWS) $(VIEWS)/$(TOP).sdc
	$(foreach corner,ss tt ff,$(call INPUT_CHECK,$(corner)) --out $(VIEWS)/input_check_$(corner) &&) true

check-input-views-negative: $(TWIN_VIEWS) $(INPUT_VIEWS) $(VIEWS)/$(TOP).sdc
	! $(call INPUT_CHECK,ss) --out $(VIEWS)/input_check_negative \
	  --min-lib $(VIEWS)/$(TOP)_ss.lib --max-lib $(VIEWS)/$(TOP)_ss.lib > $(VIEWS)/input_check_negative.txt
	grep 'outside the limits' $(VIEWS)/input_check_negative.txt | sed 's/^/negative case, failure intended: /'
	grep -q '^check_input_views: FAIL .*: the model allows an arrival' $(VIEWS)/input_check_negative.txt

# How far the twins' input windows hold for another driving cell than the constraints'
# BUFx4: the block's window and the twins' are read again at SS with the driving cell
# replaced in both sessions. A report, not a check: the twins are exact only at BUFx4, and
# each driver's line states how far they then lie from the block.
INPUT_DRIVERS := BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R
.PHONY: input-views-drivers
input-views-drivers: $(TWIN_VIEWS) $(VIEWS)/input.sdc $(VIEWS)/$(TOP).sdc
	@rm -f $(VIEWS)/input_drivers.txt
	@set -e; for cell in $(INPUT_DRIVERS); do \
	  dir=$(VIEWS)/input_driver_$$cell; mkdir -p $$dir; \
	  sed "s/BUFx4_ASAP7_75t_R/$$cell/" $(VIEWS)/input.sdc > $$dir/input.sdc; \
	  sed "s/BUFx4_ASAP7_75t_R/$$cell/" $(VIEWS)/$(TOP).sdc > $$dir/$(TOP).sdc; \
	  grep -q "set_driving_cell .*$$cell" $$dir/input.sdc; grep -q "set_driving_cell .*$$cell" $$dir/$(TOP).sdc; \
	  cp $(VIEWS)/$(TOP).v $$dir/; \
	  VIEWS_CORNER=ss VIEWS_LIBS="$(ss_LIBS)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	    VIEWS_SDC=$$dir/input.sdc INPUT_REQUIREMENTS=$$dir/$(TOP)_ss_inputs.txt \
	    $(VIEWS_OPENROAD) -log $$dir/ss_inputs.log flow/input_requirements.tcl > /dev/null; \
	  flow/check_log.sh $$dir/ss_inputs.log; \
	  for model in twins plain; do \
	    if [ $$model = plain ]; then libs="--min-lib $(VIEWS)/$(TOP)_ss.lib --max-lib $(VIEWS)/$(TOP)_ss.lib"; \
	    else libs="--min-lib $(VIEWS)/$(TOP)_ss_early.lib --max-lib $(VIEWS)/$(TOP)_ss_late.lib"; fi; \
	    python3 scripts/check_input_views.py $$dir --top $(TOP) --corner ss \
	      --cell-lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	      --out $$dir/check_$$model $$libs > $$dir/check_$$model.txt || true; \
	    grep -q 'outside the limits' $$dir/check_$$model.txt; \
	    echo "$$cell, $$model model: $$(grep 'outside the limits' $$dir/check_$$model.txt)" >> $(VIEWS)/input_drivers.txt; \
	  done; \
	done
	cat $(VIEWS)/input_drivers.txt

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
