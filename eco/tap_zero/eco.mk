# RELEASE 1.1: TAP_DATA READS ZERO WHILE TAP_VALID IS LOW
# A functional ECO on release 1.0's routed final database (eco/tap_zero/README.rst).
# Release 1.0's flow, stages and sign-off are untouched; everything of release 1.1 is built
# under ECO_DIR.
ECO_DIR       := build/eco_tap_zero
ECO_RTL       := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_SIGNOFF   := signoff/merseburg_eqt_tap_zero.toml

.PHONY: eco-tap-zero-rtl eco-tap-zero-synth

# PATCHED RTL
# A copy of rtl/ with the unified patch applied, and the design file that names it.
eco-tap-zero-rtl: $(ECO_DESIGN)

$(ECO_RTL)/patched: $(RTL_FILES) eco/tap_zero/rtl.patch
	rm -rf $(ECO_RTL)
	@mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < eco/tap_zero/rtl.patch
	touch $@

$(ECO_RTL_FILES): $(ECO_RTL)/patched

$(ECO_DESIGN): design.json eco/tap_zero/design.py $(ECO_RTL)/patched
	python3 eco/tap_zero/design.py design.json $(ECO_RTL) $@

# SYNTHESIS OF THE PATCHED RTL
# The project's synthesis script on the patched copy, in a folder of its own, so that it runs
# beside release 1.0's flow. Its netlist is files.synth of release 1.1, and the source of the
# port cones that the ECO stage copies into release 1.0's final database.
ECO_SYNTH := $(ECO_DIR)/synth

eco-tap-zero-synth: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/synth.v: $(ECO_RTL)/patched flow/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(ECO_SYNTH)/reports
	BUILD_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -c flow/synth.tcl -l $(ECO_SYNTH)/synth.log
	@grep -A3 "Chip area" $(ECO_SYNTH)/reports/synth_stat.txt | head -4

# ECO STAGE
# Starts from release 1.0's final database and its extracted parasitics. Each step keeps a
# content stamp, as the flow's stages do.
ECO_AND_CELL        := AND2x2_ASAP7_75t_L
ECO_AND_SIZES       := AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L
ECO_VALID_ROOT_CELL := BUFx8_ASAP7_75t_L
ECO_VALID_LEAF_CELL := BUFx4f_ASAP7_75t_L
ECO_BUFFER_SIZES    := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# AND inputs that one leaf buffer of the tap_valid tree drives
ECO_VALID_LOADS     := 20
# New routes among held wires settle in a few iterations, or not at all (doc/eco_tap_zero.rst)
ECO_ROUTE_ITERATIONS := 10
ECO_ROUTE_ATTEMPTS   := 10
export ECO_DIR ECO_AND_CELL ECO_AND_SIZES ECO_VALID_ROOT_CELL ECO_VALID_LEAF_CELL ECO_BUFFER_SIZES
export ECO_VALID_LOADS ECO_ROUTE_ITERATIONS MACRO_LEFS

ECO_STAMP = @BUILD_DIR=$(ECO_DIR) flow/stamp.sh $@ $(filter-out FORCE,$^) -- \
  $(foreach setting,$(call script_settings,$(filter-out FORCE,$^)),"$(setting)=$($(setting))")
ECO_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: eco-tap-zero

eco-tap-zero: $(ECO_DIR)/final.gds

$(ECO_DIR)/cones.json: $(ECO_SYNTH)/synth.v eco/tap_zero/cones.py $(SYNTH_LIBS)
	python3 eco/tap_zero/cones.py --netlist $< --liberty $(SYNTH_LIBS) $(SEQ_LIBS) --out $@

# Cells and nets
$(ECO_DIR)/1_edit.stamp: $(BUILD)/final.odb $(BUILD)/final.spef $(ECO_DIR)/cones.json \
  eco/tap_zero/edit.tcl flow/open_corners.tcl flow/slack_report.tcl $(FUNC_SDC) FORCE
	$(ECO_STAMP)

$(ECO_DIR)/1_edit.odb: $(ECO_DIR)/1_edit.stamp
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_OPENROAD) -log $(ECO_DIR)/logs/1_edit.log eco/tap_zero/edit.tcl
	flow/check_log.sh $(ECO_DIR)/logs/1_edit.log

# Route of the changed nets, every other wire held
$(ECO_DIR)/2_route.stamp: $(ECO_DIR)/1_edit.odb eco/tap_zero/route_held.py eco/tap_zero/splice.py \
  eco/tap_zero/check_routes.py FORCE
	$(ECO_STAMP)

# The route of the changed nets is spliced into the edited DEF and checked there, with every
# net an ordinary one. A held net that shares a violation with a routed net, in the scratch
# route or in that check, is released and the route is repeated, up to ECO_ROUTE_ATTEMPTS times.
# Released nets are routed again and count as rerouted.
$(ECO_DIR)/3_spliced.def: $(ECO_DIR)/2_route.stamp
	rm -f $@ $(ECO_DIR)/2_route.def $(ECO_DIR)/logs/2_route*.log
	: > $(ECO_DIR)/released_nets.txt
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(ECO_DIR)/logs/2_route_$$attempt.log; \
	  rm -f $(ECO_DIR)/2_route.def; \
	  $(PYTHON_ODB) eco/tap_zero/route_held.py $(ECO_DIR)/1_edit.def $(ECO_DIR)/changed_nets.txt \
	    $(ECO_DIR)/released_nets.txt $(ECO_DIR)/2_route.def $(ECO_DIR)/reports $(THREADS) > $$log 2>&1; \
	  grep '^route_held' $$log; \
	  if [ ! -f $(ECO_DIR)/2_route.def ]; then grep -q '^route_held: .* run again$$' $$log && continue; exit 1; fi; \
	  flow/check_log.sh $$log || exit 1; \
	  python3 eco/tap_zero/splice.py $(ECO_DIR)/1_edit.def $(ECO_DIR)/2_route.def $(ECO_DIR)/changed_nets.txt \
	    $(ECO_DIR)/released_nets.txt $@.new || exit 1; \
	  $(PYTHON_ODB) eco/tap_zero/check_routes.py $@.new $(ECO_DIR)/changed_nets.txt \
	    $(ECO_DIR)/released_nets.txt $(ECO_DIR)/reports $(THREADS) > $(ECO_DIR)/logs/2_check_$$attempt.log 2>&1; \
	  grep '^check_routes' $(ECO_DIR)/logs/2_check_$$attempt.log; \
	  grep -q '^check_routes: .* run again$$' $(ECO_DIR)/logs/2_check_$$attempt.log && continue; \
	  grep -q '^check_routes: no violation' $(ECO_DIR)/logs/2_check_$$attempt.log || exit 1; \
	  mv $@.new $@; break; \
	done; \
	[ -f $@ ]

# Fill, supplies, database, netlist and parasitics
$(ECO_DIR)/final.stamp: $(ECO_DIR)/3_spliced.def eco/tap_zero/finish.tcl eco/tap_zero/report.tcl eco/tap_zero/picture.py \
  flow/open_corners.tcl flow/slack_report.tcl flow/clock_report.tcl $(FUNC_SDC) FORCE
	$(ECO_STAMP)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	$(ECO_OPENROAD) -log $(ECO_DIR)/logs/4_finish.log eco/tap_zero/finish.tcl
	flow/check_log.sh $(ECO_DIR)/logs/4_finish.log
	$(ECO_OPENROAD) -log $(ECO_DIR)/logs/5_report.log eco/tap_zero/report.tcl
	flow/check_log.sh $(ECO_DIR)/logs/5_report.log
	$(PYTHON_ODB) flow/image.py $@ $(ECO_DIR)/reports/final.png
	$(PYTHON_ODB) eco/tap_zero/picture.py $@ $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/reports/east_edge.png

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

# GDS, as release 1.0's. The layer table's LEF paths count from the DEF's folder.
$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(ECO_DIR))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd out_file=$@ -r $(ORFS_UTIL)/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/6_gds.log

# FOUR-STATE RESET RUN ON THE NETLIST
# The reset run of tests/four_state with TAP_ZERO, which also watches tap_data, on the ECO's
# final netlist. NETLIST leaves out scan_out, which follows the last register of each chain. Release 1.0's final netlist leaves tap_data unknown until the first offer, so
# the same run must fail there on tap_data alone.
ECO_FOUR_DIR := $(ECO_DIR)/four_state

.PHONY: check-tap-zero-four-state check-tap-zero-four-state-negative

$(ECO_FOUR_DIR)/%/cells.v: $(ECO_FOUR_DIR)/%/netlist.v scripts/scan_shift.py
	python3 scripts/scan_shift.py --netlist $< --out $(@D) --models-only $@

$(ECO_FOUR_DIR)/release_1_1/netlist.v: $(ECO_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FOUR_DIR)/release_1_0/netlist.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FOUR_DIR)/%/four_state.vvp: $(ECO_FOUR_DIR)/%/cells.v $(ECO_FOUR_DIR)/%/netlist.v \
  tests/four_state/four_state_tb.sv $(MACRO_MODELS)
	iverilog -g2012 -DTAP_ZERO -DNETLIST -s four_state_tb -o $@ $(MACRO_MODELS) $(@D)/cells.v $(@D)/netlist.v \
	  tests/four_state/four_state_tb.sv > $(@D)/compile.log 2>&1 || { grep -v sorry $(@D)/compile.log; exit 1; }
	@echo "$$(grep -c sorry $(@D)/compile.log) notes on unsupported constructs in $(@D)/compile.log"

check-tap-zero-four-state: $(ECO_FOUR_DIR)/release_1_1/four_state.vvp
	vvp -n $<

check-tap-zero-four-state-negative: $(ECO_FOUR_DIR)/release_1_0/four_state.vvp
	! vvp -n $< > $(ECO_FOUR_DIR)/negative.log
	sed 's/^/negative case, failure intended: /' $(ECO_FOUR_DIR)/negative.log
	grep -q '^FAIL tap_data' $(ECO_FOUR_DIR)/negative.log
	[ "$$(grep -c '^FAIL' $(ECO_FOUR_DIR)/negative.log)" = 1 ]

# SIGN-OFF OF RELEASE 1.1
# The sign-off run beside every own check with its negative case, on the ECO's database. The
# own checks are release 1.0's targets pointed at the ECO's files and folders, with the
# four-state run on the netlist and the floorplan check of the final layout added.
TAP_ZERO_SIGNOFF_OUT   := build/signoff/merseburg_eqt_tap_zero
TAP_ZERO_SIGNOFF_FLAGS ?= $(if $(filter 1,$(RELEASE)),--release)
ECO_CHECK_SETTINGS := REPORT_DB=$(ECO_DIR)/final.odb REPORT_SPEF=$(ECO_DIR)/final.spef \
  REPORT_DIR=$(ECO_DIR)/timing_reports SCAN_DB=$(ECO_DIR)/final.odb SCAN_DIR=$(ECO_DIR)/scan \
  UTILIZATION_DB=$(ECO_DIR)/final.odb SMALL_CHECKS=$(ECO_DIR)/small_checks
ECO_OWN_CHECKS := check-scan-shift check-scan-shift-negative check-tap-zero-four-state \
  check-tap-zero-four-state-negative check-gray check-gray-negative check-clocks check-clocks-negative \
  check-utilization check-utilization-negative check-ingress check-ingress-negative \
  check-tap-zero-floorplan check-tap-zero-floorplan-negative

.PHONY: signoff-release-1-1 check-tap-zero-floorplan check-tap-zero-floorplan-negative

# The floorplan, pins, macros and chains of the final layout against the settings
check-tap-zero-floorplan: $(ECO_DIR)/final.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.odb \
	  --placed $(ECO_DIR)/final.odb --settings flow/settings.mk --synchronizers $(BUILD)/synchronizers.txt

check-tap-zero-floorplan-negative: $(ECO_DIR)/final.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --spoil $(ECO_DIR)/final.odb $(ECO_DIR)/spoiled.odb
	! $(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.odb \
	  --placed $(ECO_DIR)/spoiled.odb --settings flow/settings.mk --synchronizers $(BUILD)/synchronizers.txt

signoff-release-1-1: $(ECO_DIR)/final.gds $(ECO_DESIGN)
	@mkdir -p $(dir $(TAP_ZERO_SIGNOFF_OUT))
	@failed=""; \
	{ signoff run $(ECO_SIGNOFF) $(TAP_ZERO_SIGNOFF_FLAGS) --out $(TAP_ZERO_SIGNOFF_OUT) -j $(THREADS) \
	  -D flow=$(BUILD) -D eco=$(ECO_DIR) > $(TAP_ZERO_SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(TAP_ZERO_SIGNOFF_OUT).status; } & \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	wait; cat $(TAP_ZERO_SIGNOFF_OUT).log; \
	[ "$$(cat $(TAP_ZERO_SIGNOFF_OUT).status)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "release 1.1: failed:$$failed" >&2; exit 1; fi; \
	echo "release 1.1: every own check passed; sign-off: $$(grep '^SIGNOFF' $(TAP_ZERO_SIGNOFF_OUT).log | tail -1)"

# HAND-OFF VIEWS
.PHONY: views-release-1-1 views-release-1-0

views-release-1-1:
	$(MAKE) --no-print-directory release-views VIEWS=build/views/release_1_1 VIEWS_DB=$(ECO_DIR)/final.odb \
	  VIEWS_SPEF=$(ECO_DIR)/final.spef VIEWS_GDS=$(ECO_DIR)/final.gds

views-release-1-0:
	$(MAKE) --no-print-directory release-views VIEWS=build/views/release_1_0

# WHAT CHANGED FOR CHIP INTEGRATION
# Compares the views of the two releases (scripts/compare_views.py): netlist ports, LEF pins
# and obstructions must be identical, and every Liberty table and output arrival must stay
# within 1 ps, except at tap_data, which must change (the AND and the tap_valid tree), and at
# tap_valid and eq_data, which may: the ECO reroutes the net into tap_valid's port buffer,
# which in release 1.0 ran beside the net into eq_data[151]'s port buffer and coupled 12 fF
# into it. Both releases' views must have been written (make views-release-1-1 views-release-1-0).
# The negative case compares release 1.0's views with themselves, where tap_data can't change.
VIEWS_COMPARE := python3 scripts/compare_views.py --top $(TOP) --expect-changed tap_data \
  --allow-changed tap_valid eq_data --tolerance-ps 1.0 --load-ff 5

.PHONY: check-tap-zero-views check-tap-zero-views-negative

check-tap-zero-views:
	$(VIEWS_COMPARE) build/views/release_1_0 build/views/release_1_1 --report build/views/release_1_1_against_1_0.txt

check-tap-zero-views-negative:
	! $(VIEWS_COMPARE) build/views/release_1_0 build/views/release_1_0 > build/views/negative.txt
	grep '^FAIL tap_data was expected to change' build/views/negative.txt | sed 's/^/negative case, failure intended: /'
	test "$$(grep -c '^FAIL' build/views/negative.txt)" = 1
