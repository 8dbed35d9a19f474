# RELEASE 1.2: POWER AND AREA RECOVERY
# Release 1.1's patched RTL placed and routed again in build/recovery, with release 1.0's stages
# and the settings and steps of flow/recovery.mk (doc/recovery.rst). Release 1.0's floorplan
# stages give the pin-placed start that the frozen check compares with.
# Release 1.3 runs the same flow and sign-off on its own RTL copy, with its own folders and
# configuration: eco/release_1_3/release.mk sets the names below on make's command line.
RECOVERY_DIR           := build/recovery
RECOVERY_NAME          := release_1_2
RECOVERY_DESIGN        := $(ECO_DESIGN)
RECOVERY_RTL           := $(ECO_RTL)
RECOVERY_MORE_CHECKS   :=
RECOVERY_SIGNOFF       := signoff/merseburg_eqt_recovery.toml
RECOVERY_SIGNOFF_OUT   := build/signoff/merseburg_eqt_recovery
RECOVERY_SIGNOFF_FLAGS ?= $(if $(filter 1,$(RELEASE)),--release)
RECOVERY_REPORTS       := build/power_reports

.PHONY: recovery signoff-release-1-2 check-recovery-floorplan check-recovery-floorplan-negative \
  check-recovery-four-state recovery-breakdown release-1-1-breakdown

recovery: $(BUILD)/2_3_pins.odb $(RECOVERY_DESIGN)
	$(MAKE) --no-print-directory RECOVERY=1 RECOVERY_DIR=$(RECOVERY_DIR) RECOVERY_RTL=$(RECOVERY_RTL) \
	  $(RECOVERY_DIR)/final.gds

# The clock means of release 1.0's tree stage, which release 1.2's tree stage matches
# (flow/recovery.mk). Written from release 1.0's database and committed.
.PHONY: clock-match-reference

clock-match-reference: $(BUILD)/4_cts.odb
	CLOCK_MATCH_MODE=reference CLOCK_MATCH_DB=$(BUILD)/4_cts.odb CLOCK_MATCH_REFERENCE=flow/clock_match_release_1_0.txt \
	  $(OPENROAD) -log $(LOGS)/clock_match_reference.log flow/clock_match.tcl
	cat flow/clock_match_release_1_0.txt

# FLOORPLAN AND FOUR-STATE CHECKS OF THE FINAL LAYOUT
check-recovery-floorplan: $(RECOVERY_DIR)/final.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(RECOVERY_DIR)/2_floorplan.odb \
	  --placed $(RECOVERY_DIR)/final.odb --settings flow/settings.mk --synchronizers $(RECOVERY_DIR)/synchronizers.txt

check-recovery-floorplan-negative: $(RECOVERY_DIR)/final.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --spoil $(RECOVERY_DIR)/final.odb $(RECOVERY_DIR)/spoiled.odb
	! $(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(RECOVERY_DIR)/2_floorplan.odb \
	  --placed $(RECOVERY_DIR)/spoiled.odb --settings flow/settings.mk --synchronizers $(RECOVERY_DIR)/synchronizers.txt

$(ECO_FOUR_DIR)/$(RECOVERY_NAME)/netlist.v: $(RECOVERY_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

check-recovery-four-state: $(ECO_FOUR_DIR)/$(RECOVERY_NAME)/four_state.vvp
	vvp -n $<

# BREAKDOWNS
# Power by group against sign-off's power figure, from the activity of a sign-off run on the
# same database, and hold buffers by endpoint class. Release 1.1's sign-off power run has a
# folder of its own.
RELEASE_1_1_POWER := build/signoff/power_release_1_1

release-1-1-breakdown: $(ECO_DIR)/final.gds $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF) --only power --out $(RELEASE_1_1_POWER) -j $(THREADS) \
	  -D flow=$(BUILD) -D eco=$(ECO_DIR) > $(RELEASE_1_1_POWER).log 2>&1 || { cat $(RELEASE_1_1_POWER).log; exit 1; }
	$(MAKE) --no-print-directory power-breakdown POWER_DB=$(ECO_DIR)/final.odb POWER_SIGNOFF=$(RELEASE_1_1_POWER) \
	  POWER_REPORT=$(RECOVERY_REPORTS)/release_1_1
	$(PYTHON_ODB) scripts/hold_buffers.py $(ECO_DIR)/final.odb | tee $(RECOVERY_REPORTS)/release_1_1/hold_buffers.txt
	$(MAKE) --no-print-directory power-breakdown-negative power-breakdown-negative-activity \
	  POWER_DB=$(ECO_DIR)/final.odb POWER_SIGNOFF=$(RELEASE_1_1_POWER)

recovery-breakdown: $(RECOVERY_DIR)/final.odb
	$(MAKE) --no-print-directory power-breakdown POWER_DB=$(RECOVERY_DIR)/final.odb POWER_SIGNOFF=$(RECOVERY_SIGNOFF_OUT) \
	  POWER_REPORT=$(RECOVERY_REPORTS)/$(RECOVERY_NAME)
	$(PYTHON_ODB) scripts/hold_buffers.py $(RECOVERY_DIR)/final.odb | tee $(RECOVERY_REPORTS)/$(RECOVERY_NAME)/hold_buffers.txt

# SIGN-OFF OF RELEASE 1.2
# The sign-off run beside every own check with its negative case, as for release 1.1, with the
# clock means against release 1.1's. The power breakdown reads the sign-off run's activity, so it
# follows the run.
RECOVERY_CHECK_SETTINGS := REPORT_DB=$(RECOVERY_DIR)/final.odb REPORT_SPEF=$(RECOVERY_DIR)/final.spef \
  REPORT_DIR=$(RECOVERY_DIR)/timing_reports SCAN_DB=$(RECOVERY_DIR)/final.odb SCAN_DIR=$(RECOVERY_DIR)/scan \
  UTILIZATION_DB=$(RECOVERY_DIR)/final.odb SMALL_CHECKS=$(RECOVERY_DIR)/small_checks
RECOVERY_OWN_CHECKS := check-scan-shift check-scan-shift-negative check-recovery-four-state \
  check-tap-zero-four-state-negative check-gray check-gray-negative check-clocks check-clocks-negative \
  check-utilization check-utilization-negative check-ingress check-ingress-negative \
  check-recovery-floorplan check-recovery-floorplan-negative check-clock-means check-clock-means-negative \
  $(RECOVERY_MORE_CHECKS)

signoff-release-1-2: $(RECOVERY_DIR)/final.gds $(RECOVERY_DESIGN) $(BUILD)/2_3_pins.odb
	@mkdir -p $(dir $(RECOVERY_SIGNOFF_OUT)) $(RECOVERY_REPORTS)
	@failed=""; \
	{ signoff run $(RECOVERY_SIGNOFF) $(RECOVERY_SIGNOFF_FLAGS) --out $(RECOVERY_SIGNOFF_OUT) -j $(THREADS) \
	  > $(RECOVERY_SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(RECOVERY_SIGNOFF_OUT).status; } & \
	for check in $(RECOVERY_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(RECOVERY_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	wait; cat $(RECOVERY_SIGNOFF_OUT).log; \
	[ "$$(cat $(RECOVERY_SIGNOFF_OUT).status)" = 0 ] || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory recovery-breakdown || failed="$$failed recovery-breakdown"; \
	$(MAKE) --no-print-directory power-breakdown-negative POWER_DB=$(RECOVERY_DIR)/final.odb \
	  POWER_SIGNOFF=$(RECOVERY_SIGNOFF_OUT) || failed="$$failed power-breakdown-negative"; \
	if [ -n "$$failed" ]; then echo "$(RECOVERY_NAME): failed:$$failed" >&2; exit 1; fi; \
	echo "$(RECOVERY_NAME): every own check passed; sign-off: $$(grep '^SIGNOFF' $(RECOVERY_SIGNOFF_OUT).log | tail -1)"

# HAND-OFF VIEWS
# recovery-views writes the views of release 1.2, or of release 1.3 with its names (make views,
# eco/release_1_3/release.mk). Against release 1.1's, the netlist ports and the LEF must be
# identical, and every timing table that moves by more than 1 ps is listed, since a new place
# and route moves them all a little (doc/integration.rst). The negative case moves one tap_data
# pin of the release's LEF by a track, which must fail.
RECOVERY_VIEWS := build/views/$(RECOVERY_NAME)

.PHONY: recovery-views views-release-1-2 check-recovery-views check-recovery-views-negative

recovery-views:
	$(MAKE) --no-print-directory release-views VIEWS=$(RECOVERY_VIEWS) VIEWS_DB=$(RECOVERY_DIR)/final.odb \
	  VIEWS_SPEF=$(RECOVERY_DIR)/final.spef VIEWS_GDS=$(RECOVERY_DIR)/final.gds

views-release-1-2: recovery-views

RECOVERY_VIEWS_COMPARE := python3 scripts/compare_views.py --top $(TOP) --allow-changed '*' --tolerance-ps 1.0 --load-ff 5

check-recovery-views:
	$(RECOVERY_VIEWS_COMPARE) build/views/release_1_1 $(RECOVERY_VIEWS) --report $(RECOVERY_VIEWS)_against_1_1.txt

check-recovery-views-negative:
	rm -rf $(RECOVERY_VIEWS)_spoiled
	cp -a $(RECOVERY_VIEWS) $(RECOVERY_VIEWS)_spoiled
	python3 -c "import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  start = text.index('PIN tap_data[0]'); end = text.index(' RECT ', start) + 1; \
	  line_end = text.index(';', end); numbers = text[end + 4:line_end].split(); \
	  moved = [f'{float(value) + 0.144:.3f}' if i % 2 == 0 else value for i, value in enumerate(numbers)]; \
	  open(path, 'w').write(text[:end + 4] + ' ' + ' '.join(moved) + ' ' + text[line_end:])" \
	  $(RECOVERY_VIEWS)_spoiled/$(TOP).lef
	! $(RECOVERY_VIEWS_COMPARE) build/views/release_1_1 $(RECOVERY_VIEWS)_spoiled > $(RECOVERY_VIEWS)_negative.txt
	grep '^FAIL' $(RECOVERY_VIEWS)_negative.txt | sed 's/^/negative case, failure intended: /'
	grep -q '^FAIL LEF pin shapes .*tap_data\[0\]' $(RECOVERY_VIEWS)_negative.txt
