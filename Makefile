include flow/settings.mk

# Release 1.2 is built with RECOVERY = 1, from its own settings and in its own folder.
RECOVERY ?=
ifeq ($(RECOVERY),1)
include flow/recovery.mk
endif

SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD     := $(or $(RECOVERY_BUILD),build/flow)
REPORTS   := $(BUILD)/reports
LOGS      := $(BUILD)/logs
TOP       := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL := $(if $(RECOVERY_RTL_DIR),$(patsubst rtl/%,$(RECOVERY_RTL_DIR)/%,$(RTL_FILES)),$(RTL_FILES))
FUNC_SDC  := constraints/func.sdc
# Defined ahead of the included rules, which name it as a prerequisite.
export SHIFT_SDC := constraints/shift.sdc
SIGNOFF   := signoff/merseburg_eqt.toml

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON_ODB := openroad -python -no_splash -exit

# Yosys and ABC read plain Liberty, so the gzipped views are unpacked once.
SYNTH_LIBS := $(patsubst %.lib.gz,$(BUILD)/lib/%.lib,$(notdir $(filter %.lib.gz,$(SLOW_LIBS))))
SYNTH_LIBS := $(filter $(foreach vt,$(SYNTH_VT),%_$(vt)_SS_nldm_211120.lib %_$(vt)_SS_nldm_220122.lib),$(SYNTH_LIBS))
SEQ_LIB    := $(LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_VT)_SS_nldm_220123.lib
SEQ_LIBS   := $(filter %.lib,$(SLOW_LIBS))

export BUILD_DIR := $(BUILD)
export FLOW_DIR := flow
export TOP RTL_FILES REPLAY_WIDTH FUNC_SDC
export SYNTH_LIBS SEQ_LIB SEQ_LIBS MACRO_LIBS DONT_USE SYNTH_DELAY_PS CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS
export TIE_HIGH TIE_LOW PASS_BUFFER
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS THREADS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE WEST_BAND EAST_STRIP PAIR_CHANNEL MACRO_GAP MACRO_HALO
export TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_LAYERS PLACE_DENSITY TIMING_DRIVEN SETUP_MARGIN_PS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan place ci cases ci-flow check-floorplan check-floorplan-negative early clean-flow signoff \
  signoff-release-1-0 signoff-releases-1-0-1-1 signoff-release-1-2-rebuild FORCE

all: place

include tests/checks.mk
include tests/small.mk
include flow/views.mk
include tests/timing.mk
include tests/clock_means.mk
include tests/power.mk
include tests/scan.mk
include tests/tap_zero.mk
include eco/tap_zero/eco.mk
include flow/recovery_release.mk
include eco/release_1_3/release.mk

# STAGE STAMPS
# A stage's stamp holds the hashes of its scripts and input files and the values of the settings
# that its scripts read, and is rewritten only when one of them changes. A stage so reruns for
# new content, not a new date, and a build folder restored beside a fresh checkout is reused.
script_settings = $(sort $(shell grep -ohE 'env[(][A-Z_]+[)]|environ[^"]{1,6}"[A-Z_]+"' \
  $(filter %.tcl %.py,$(1)) | grep -oE '[A-Z][A-Z_]+' | grep -vxE 'BUILD_DIR|FLOW_DIR'))
STAMP = @flow/stamp.sh $@ $(filter-out FORCE,$^) -- \
  $(foreach setting,$(call script_settings,$(filter-out FORCE,$^)),"$(setting)=$($(setting))")

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/synth.stamp: $(SYNTH_RTL) flow/synth.tcl $(SYNTH_LIBS) FORCE
	$(STAMP)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	RTL_FILES="$(SYNTH_RTL)" yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt | head -4

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_init.stamp: $(BUILD)/synth.v flow/floorplan.tcl flow/open.tcl $(FUNC_SDC) FORCE
	$(STAMP)

$(BUILD)/2_1_init.odb: $(BUILD)/2_1_init.stamp
	$(OPENROAD) -log $(LOGS)/2_1_init.log flow/floorplan.tcl
	flow/check_log.sh $(LOGS)/2_1_init.log

$(BUILD)/2_2_macros.stamp: $(BUILD)/2_1_init.odb flow/place_macros.py FORCE
	$(STAMP)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_2_macros.stamp
	$(PYTHON_ODB) flow/place_macros.py $(BUILD)/2_1_init.odb $@ 2>&1 | tee $(LOGS)/2_2_macros.log

$(BUILD)/2_3_pins.stamp: $(BUILD)/2_2_macros.odb flow/place_pins.py FORCE
	$(STAMP)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_3_pins.stamp
	$(PYTHON_ODB) flow/place_pins.py $(BUILD)/2_2_macros.odb $@ 2>&1 | tee $(LOGS)/2_3_pins.log

$(BUILD)/2_floorplan.stamp: $(BUILD)/2_3_pins.odb flow/power.tcl FORCE
	$(STAMP)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(OPENROAD) -log $(LOGS)/2_4_power.log flow/power.tcl
	flow/check_log.sh $(LOGS)/2_4_power.log

# SCAN FLOP SWAP
scan: $(BUILD)/3_1_scan.odb

$(BUILD)/3_1_scan.stamp: $(BUILD)/2_floorplan.odb flow/scan_swap.py FORCE
	$(STAMP)

$(BUILD)/3_1_scan.odb: $(BUILD)/3_1_scan.stamp
	$(PYTHON_ODB) flow/scan_swap.py $(BUILD)/2_floorplan.odb $@ $(BUILD)/synchronizers.txt 2>&1 | tee $(LOGS)/3_1_scan.log

# PLACEMENT
place: $(BUILD)/3_place.odb

$(BUILD)/3_2_global.stamp: $(BUILD)/3_1_scan.odb flow/global_place.tcl flow/open.tcl $(FUNC_SDC) FORCE
	$(STAMP)

$(BUILD)/3_2_global.odb: $(BUILD)/3_2_global.stamp
	$(OPENROAD) -log $(LOGS)/3_2_global.log flow/global_place.tcl
	flow/check_log.sh $(LOGS)/3_2_global.log

$(BUILD)/3_3_chains.stamp: $(BUILD)/3_2_global.odb flow/scan_stitch.py FORCE
	$(STAMP)

$(BUILD)/3_3_chains.odb: $(BUILD)/3_3_chains.stamp
	$(PYTHON_ODB) flow/scan_stitch.py $(BUILD)/3_2_global.odb $@ 2>&1 | tee $(LOGS)/3_3_chains.log

$(BUILD)/3_4_resized.stamp: $(BUILD)/3_3_chains.odb flow/resize.tcl flow/open.tcl $(FUNC_SDC) FORCE
	$(STAMP)

$(BUILD)/3_4_resized.odb: $(BUILD)/3_4_resized.stamp
	$(OPENROAD) -log $(LOGS)/3_4_resized.log flow/resize.tcl
	flow/check_log.sh $(LOGS)/3_4_resized.log

$(BUILD)/3_place.stamp: $(BUILD)/3_4_resized.odb flow/detail_place.tcl flow/report.tcl flow/image.py FORCE
	$(STAMP)

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(OPENROAD) -log $(LOGS)/3_5_detail.log flow/detail_place.tcl
	flow/check_log.sh $(LOGS)/3_5_detail.log
	$(PYTHON_ODB) flow/image.py $@ $(REPORTS)/place.png

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.odb \
	  --placed $(BUILD)/3_place.odb --settings flow/settings.mk --synchronizers $(BUILD)/synchronizers.txt

# The check must reject a copy of the placed design with one macro rotated and one pin moved.
check-floorplan-negative: $(BUILD)/3_place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --spoil $(BUILD)/3_place.odb $(BUILD)/spoiled.odb
	! $(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.odb \
	  --placed $(BUILD)/spoiled.odb --settings flow/settings.mk --synchronizers $(BUILD)/synchronizers.txt

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/3_place.odb --out $(BUILD)/early

ci-flow: place check-floorplan check-floorplan-negative early

# Sign-off's function checks first, release 1.1's bench on its patched RTL, its expected
# failure on release 1.0's RTL and the mutants of the tap port gate with their negative case,
# release 1.2's configuration on the same patched RTL,
# then the project's own checks, then the flow through placement with the early sign-off run.
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j $(THREADS)
	$(MAKE) eco-tap-zero-rtl
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/ci-tap-zero -j $(THREADS)
	$(MAKE) check-tap-zero-negative check-tap-zero-mutants check-tap-zero-mutants-negative
	signoff run $(RECOVERY_SIGNOFF) --only lock,design,bench --out build/signoff/ci-recovery -j $(THREADS)
	$(MAKE) release-1-3-rtl
	signoff run $(R13_SIGNOFF) --only lock,design,bench --out build/signoff/ci-release-1-3 -j $(THREADS)
	$(MAKE) check-release-1-3-negative
	python3 model/test_model.py
	$(MAKE) check-lms-widths check-lms-widths-negative check-four-state check-four-state-negative
	$(MAKE) ci-flow

# REFERENCE CASES
cases:
	python3 model/make_cases.py

clean-flow:
	rm -rf $(BUILD)

# CLOCK TREE
.PHONY: cts
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_GATE_CELL CTS_OPTIONS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_WIRE_LAYER HOLD_MARGIN_PS
export CORE_TREE_ROOT CORE_TREE_TRUNK CORE_TREE_TAP CORE_TREE_BRANCH CORE_TREE_LEAF CORE_TREE_GRID
export CORE_TREE_LEAF_SINKS CORE_TREE_BRANCH_LEAVES CORE_TREE_TAP_LOADS CORE_TREE_REGION_TAPS CORE_TREE_TRUNK_STEP
export CORE_TREE_NDR_NETS CONTROL_TREE_PORTS CONTROL_TREE_LEAF CONTROL_TREE_ROOT CONTROL_TREE_LOADS CONTROL_TREE_FANOUT

cts: $(BUILD)/4_2_shift.odb

# TREE_STEPS, CTS_STEPS and ECO_STEPS are release 1.2's steps after a stage's own script, and
# ECO_PRE_STEPS between the ECO stage's preparation, which extracts the routed parasitics, and
# its repairs. Their scripts join the stage's stamp. Release 1.0 has none.
$(BUILD)/4_1_tree.stamp: $(BUILD)/3_place.odb flow/clock_tree.py $(TREE_STEP_SCRIPTS) FORCE
	$(STAMP)

$(BUILD)/4_1_tree.odb: $(BUILD)/4_1_tree.stamp
	$(PYTHON_ODB) flow/clock_tree.py $(BUILD)/3_place.odb $@ 2>&1 | grep -v 'memory leak' | tee $(LOGS)/4_1_tree.log
	$(TREE_STEPS)

$(BUILD)/4_cts.stamp: $(BUILD)/4_1_tree.odb flow/cts.tcl flow/clock_report.tcl flow/slack_report.tcl flow/open_corners.tcl $(FUNC_SDC) \
  $(CTS_STEP_SCRIPTS) FORCE
	$(STAMP)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl
	flow/check_log.sh $(LOGS)/4_cts.log
	$(CTS_STEPS)

$(BUILD)/4_2_shift.stamp: $(BUILD)/4_cts.odb flow/shift_repair.tcl flow/slack_report.tcl flow/open_corners.tcl $(SHIFT_SDC) FORCE
	$(STAMP)

$(BUILD)/4_2_shift.odb: $(BUILD)/4_2_shift.stamp
	$(OPENROAD) -log $(LOGS)/4_2_shift.log flow/shift_repair.tcl
	flow/check_log.sh $(LOGS)/4_2_shift.log

# ROUTING
.PHONY: route eco final gds
export MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS
STAGE_TCL := flow/open_corners.tcl flow/slack_report.tcl flow/clock_report.tcl $(FUNC_SDC)

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_grt.stamp: $(BUILD)/4_2_shift.odb flow/global_route.tcl $(STAGE_TCL) FORCE
	$(STAMP)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.stamp
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/global_route.tcl
	flow/check_log.sh $(LOGS)/5_1_grt.log

$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/open_corners.tcl FORCE
	$(STAMP)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(OPENROAD) -log $(LOGS)/5_2_route.log flow/detail_route.tcl
	flow/check_log.sh $(LOGS)/5_2_route.log

# The ECO stage mends the last misses of both modes on the routed database.
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.stamp: $(BUILD)/5_2_route.odb flow/eco_prepare.tcl flow/eco.tcl $(STAGE_TCL) $(SHIFT_SDC) \
  $(ECO_STEP_SCRIPTS) FORCE
	$(STAMP)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp
	$(OPENROAD) -log $(LOGS)/5_3_1_prepare.log flow/eco_prepare.tcl
	flow/check_log.sh $(LOGS)/5_3_1_prepare.log
	$(ECO_PRE_STEPS)
	$(subst -threads $(THREADS),-threads $(ECO_THREADS),$(OPENROAD)) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	flow/check_log.sh $(LOGS)/5_3_eco.log
	$(ECO_STEPS)

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
final: $(BUILD)/final.odb

$(BUILD)/final.stamp: $(BUILD)/5_3_eco.odb flow/finish.tcl $(STAGE_TCL) FORCE
	$(STAMP)

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl
	flow/check_log.sh $(LOGS)/6_final.log
	$(PYTHON_ODB) flow/image.py $@ $(REPORTS)/final.png
	$(PYTHON_ODB) flow/clock_image.py $@ $(REPORTS)/clock_tree.png

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

# The layer table's LEF paths count from the DEF's folder.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(BUILD))

gds: $(BUILD)/final.gds

# The memories have no layout of their own, so their cells stay empty in the GDS.
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd out_file=$@ -r $(ORFS_UTIL)/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# SIGN-OFF
# Release 1.0: the whole rebuild to GDS, then the sign-off run beside every own check with its
# negative case. Each check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS = --record renews release 1.0's rows of runs/signoff.csv from this run.
SIGNOFF_OUT   := build/signoff/merseburg_eqt
SIGNOFF_FLAGS ?=
OWN_CHECKS  := check-scan-shift check-scan-shift-negative check-four-state check-four-state-negative \
  check-gray check-gray-negative check-clocks check-clocks-negative check-utilization \
  check-utilization-negative check-ingress check-ingress-negative

signoff-release-1-0: $(BUILD)/final.gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@failed=""; \
	{ signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(THREADS) -D flow=$(BUILD) \
	  > $(SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).status; } & \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait; cat $(SIGNOFF_OUT).log; \
	[ "$$(cat $(SIGNOFF_OUT).status)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "release 1.0: every own check passed; sign-off: $$(grep '^SIGNOFF' $(SIGNOFF_OUT).log | tail -1)"

# Releases 1.0 and 1.1. Release 1.1's synthesis runs beside release 1.0's flow, and release
# 1.0's sign-off beside the ECO stage, after which release 1.1 is signed off. RELEASE = 1 runs
# release 1.1's sign-off with --release. The target fails if either release fails.
SIGNOFF_LOGS := build/signoff

signoff-releases-1-0-1-1:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	$(MAKE) --no-print-directory eco-tap-zero-synth $(ECO_DIR)/cones.json > $(SIGNOFF_LOGS)/release_1_1_synthesis.log 2>&1 & \
	synthesis=$$!; \
	$(MAKE) --no-print-directory $(BUILD)/final.gds || failed="$$failed release-1.0-flow"; \
	wait $$synthesis || failed="$$failed release-1.1-synthesis"; \
	cat $(SIGNOFF_LOGS)/release_1_1_synthesis.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	$(MAKE) --no-print-directory signoff-release-1-0 > $(SIGNOFF_LOGS)/release_1_0.log 2>&1 & \
	release_1_0=$$!; \
	{ $(MAKE) --no-print-directory eco-tap-zero && \
	  $(MAKE) --no-print-directory signoff-release-1-1; } || failed="$$failed release-1.1"; \
	wait $$release_1_0 || failed="$$failed release-1.0"; \
	cat $(SIGNOFF_LOGS)/release_1_0.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff-releases-1-0-1-1: releases 1.0 and 1.1 signed off, every own check passed"

# Release 1.3, the current release: its patched RTL and release 1.0's floorplan stages, release
# 1.2's flow to GDS, then its sign-off beside every own check. RELEASE = 1 adds --release.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory release-1-3
	$(MAKE) --no-print-directory signoff-release-1-3

# Release 1.2 in the same way, from release 1.1's patched RTL
signoff-release-1-2-rebuild:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory recovery
	$(MAKE) --no-print-directory signoff-release-1-2
