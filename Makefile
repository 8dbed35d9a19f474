include flow/settings.mk

SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD     := build/flow
REPORTS   := $(BUILD)/reports
LOGS      := $(BUILD)/logs
TOP       := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/func.sdc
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
.PHONY: all synth floorplan scan place ci cases ci-flow check-floorplan check-floorplan-negative early clean-flow FORCE

all: place

include tests/checks.mk
include tests/small.mk
include flow/views.mk
include tests/timing.mk
include tests/scan.mk

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# The replay width and the synthesis settings are kept in a file that changes only with their
# values, so a new width or setting resynthesizes and the settings of later stages don't.
SYNTH_PARAMETERS := REPLAY_WIDTH=$(REPLAY_WIDTH) SYNTH_VT=$(SYNTH_VT) SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) DONT_USE="$(DONT_USE)" \
  TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" PASS_BUFFER="$(PASS_BUFFER)" SYNTH_LIBS="$(SYNTH_LIBS)"

$(BUILD)/synth.parameters: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_PARAMETERS)' | cmp -s - $@ || echo '$(SYNTH_PARAMETERS)' > $@

$(BUILD)/synth.v: $(RTL_FILES) design.json flow/synth.tcl $(SYNTH_LIBS) $(BUILD)/synth.parameters
	@mkdir -p $(REPORTS) $(LOGS)
	yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt | head -4

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_init.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/open.tcl $(FUNC_SDC)
	$(OPENROAD) -log $(LOGS)/2_1_init.log flow/floorplan.tcl
	flow/check_log.sh $(LOGS)/2_1_init.log

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_init.odb flow/place_macros.py
	$(PYTHON_ODB) flow/place_macros.py $< $@ 2>&1 | tee $(LOGS)/2_2_macros.log

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb flow/place_pins.py
	$(PYTHON_ODB) flow/place_pins.py $< $@ 2>&1 | tee $(LOGS)/2_3_pins.log

$(BUILD)/2_floorplan.odb: $(BUILD)/2_3_pins.odb flow/power.tcl
	$(OPENROAD) -log $(LOGS)/2_4_power.log flow/power.tcl
	flow/check_log.sh $(LOGS)/2_4_power.log

# SCAN FLOP SWAP
scan: $(BUILD)/3_1_scan.odb

$(BUILD)/3_1_scan.odb: $(BUILD)/2_floorplan.odb flow/scan_swap.py
	$(PYTHON_ODB) flow/scan_swap.py $< $@ $(BUILD)/synchronizers.txt 2>&1 | tee $(LOGS)/3_1_scan.log

# PLACEMENT
place: $(BUILD)/3_place.odb

$(BUILD)/3_2_global.odb: $(BUILD)/3_1_scan.odb flow/global_place.tcl flow/open.tcl $(FUNC_SDC)
	$(OPENROAD) -log $(LOGS)/3_2_global.log flow/global_place.tcl
	flow/check_log.sh $(LOGS)/3_2_global.log

$(BUILD)/3_3_chains.odb: $(BUILD)/3_2_global.odb flow/scan_stitch.py
	$(PYTHON_ODB) flow/scan_stitch.py $< $@ 2>&1 | tee $(LOGS)/3_3_chains.log

$(BUILD)/3_4_resized.odb: $(BUILD)/3_3_chains.odb flow/resize.tcl flow/open.tcl $(FUNC_SDC)
	$(OPENROAD) -log $(LOGS)/3_4_resized.log flow/resize.tcl
	flow/check_log.sh $(LOGS)/3_4_resized.log

$(BUILD)/3_place.odb: $(BUILD)/3_4_resized.odb flow/detail_place.tcl flow/report.tcl flow/image.py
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

# Sign-off's function checks first, then the project's own checks, then the flow through
# placement with the early sign-off run.
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci-function -j $(THREADS)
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

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_report.tcl flow/slack_report.tcl flow/open_corners.tcl $(FUNC_SDC)
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl
	flow/check_log.sh $(LOGS)/4_cts.log

# ROUTING
.PHONY: route eco final gds
export MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS
STAGE_TCL := flow/open_corners.tcl flow/slack_report.tcl flow/clock_report.tcl $(FUNC_SDC)

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/global_route.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/global_route.tcl
	flow/check_log.sh $(LOGS)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/open_corners.tcl
	$(OPENROAD) -log $(LOGS)/5_2_route.log flow/detail_route.tcl
	flow/check_log.sh $(LOGS)/5_2_route.log

# The ECO stage mends the last misses on the routed database, and changes nothing without them.
# Its incremental detailed route still crashes (run P4), so the final database does not take it yet.
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb flow/eco.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	flow/check_log.sh $(LOGS)/5_3_eco.log

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
final: $(BUILD)/final.odb

$(BUILD)/final.odb: $(BUILD)/5_2_route.odb flow/finish.tcl $(STAGE_TCL)
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl
	flow/check_log.sh $(LOGS)/6_final.log
	$(PYTHON_ODB) flow/image.py $@ $(REPORTS)/final.png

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
