# RELEASE 1.3: A WINDOW'S TARGET BY TAG AND SEQUENCE NUMBER, LMS SETTINGS TAKEN IN ONE CYCLE
# Release 1.2's RTL (release 1.1's patched copy) with the two mends and the bench's runs of them
# in eco/release_1_3/rtl.patch, applied to a copy of that RTL and of the bench, since rtl/ and
# tb/ stay buildable as releases 1.0 to 1.2. Release 1.2's flow (flow/recovery.mk) places and
# routes it again in a folder of its own, and it is signed off as release 1.2 is, with the
# checks of the mends added (eco/release_1_3/README.rst).
R13_DIR       := build/release_1_3
R13_RTL       := $(R13_DIR)/rtl
R13_RTL_FILES := $(patsubst rtl/%,$(R13_RTL)/%,$(RTL_FILES))
R13_TB        := $(R13_DIR)/tb/merseburg_eqt_tb.sv
R13_DESIGN    := $(R13_DIR)/design.json
R13_LAYOUT    := $(R13_DIR)/layout
R13_SIGNOFF   := signoff/merseburg_eqt_release_1_3.toml
R13_CHECKS    := check-release-1-3-negative check-release-1-3-lms-widths check-release-1-3-lms-widths-negative

# Release 1.2's flow and sign-off targets, pointed at release 1.3's copy, folders and configuration
RELEASE_1_3 := RECOVERY_DIR=$(R13_LAYOUT) RECOVERY_NAME=release_1_3 RECOVERY_DESIGN=$(R13_DESIGN) \
  RECOVERY_RTL=$(R13_RTL) RECOVERY_SIGNOFF=$(R13_SIGNOFF) \
  RECOVERY_SIGNOFF_OUT=build/signoff/merseburg_eqt_release_1_3 RECOVERY_MORE_CHECKS="$(R13_CHECKS)" \
  RECOVERY_CLOCK_MATCH_STEPS=1 RECOVERY_ECO_SLEW_ROUNDS=3

.PHONY: release-1-3-rtl release-1-3 signoff-release-1-3 $(R13_CHECKS)

# PATCHED COPY
release-1-3-rtl: $(R13_DESIGN)

$(R13_DIR)/patched: $(ECO_RTL)/patched tb/merseburg_eqt_tb.sv eco/release_1_3/rtl.patch
	rm -rf $(R13_RTL) $(R13_DIR)/tb
	@mkdir -p $(R13_RTL) $(R13_DIR)/tb
	cp $(ECO_RTL_FILES) $(R13_RTL)/
	cp tb/merseburg_eqt_tb.sv $(R13_DIR)/tb/
	patch -p1 --no-backup-if-mismatch -d $(R13_DIR) < eco/release_1_3/rtl.patch
	touch $@

$(R13_RTL_FILES) $(R13_TB): $(R13_DIR)/patched

$(R13_DESIGN): $(ECO_DESIGN) eco/release_1_3/design.py $(R13_DIR)/patched
	python3 eco/release_1_3/design.py $(ECO_DESIGN) $(R13_DIR) $@

# LAYOUT AND SIGN-OFF
release-1-3: $(R13_DESIGN)
	$(MAKE) --no-print-directory recovery $(RELEASE_1_3)

signoff-release-1-3: $(R13_DESIGN)
	$(MAKE) --no-print-directory signoff-release-1-2 $(RELEASE_1_3)

# THE MENDS' CHECKS AGAINST RELEASE 1.2
# Release 1.3's bench built on release 1.2's RTL. Its decoder and lms runs, which hold the groups
# of the mends, must each end in the bench's own verdict, BENCH FAIL, with every failure in a
# group of the mends, at least one in each group named, and none from the bench's self-checks
# or its watchdog (eco/release_1_3/negative.py).
R13_NEGATIVE := build/release_1_3_negative

$(R13_NEGATIVE)/bench: $(R13_TB) $(ECO_RTL)/patched $(TAP_ZERO_MODELS)
	$(call tap_zero_bench,$(ECO_RTL_FILES),$(R13_TB))

check-release-1-3-negative: $(R13_NEGATIVE)/bench eco/release_1_3/negative.py
	$< +verilator+seed+1 +test=decoder +period_ns=1.0 > $(R13_NEGATIVE)/decoder.log 2>&1 || true
	$< +verilator+seed+1 +test=lms +period_ns=1.0 > $(R13_NEGATIVE)/lms.log 2>&1 || true
	python3 eco/release_1_3/negative.py $(R13_NEGATIVE)/decoder.log \
	  --group 'reused tag after a window without dec_last' --group 'reused tag after a window during capture'
	python3 eco/release_1_3/negative.py $(R13_NEGATIVE)/lms.log \
	  --group 'LMS_CONFIG written 8 cycles after the last word' --group 'LMS_CONFIG written 24 cycles after the last word' \
	  --group 'LMS_CONFIG written 40 cycles after the last word'

# THE LMS ENGINE AT WIDTHS 1 TO 3
# The width comparison of tests/checks.mk on release 1.3's LMS engine, in a folder of its own.
R13_LMS := LMS_DIR=$(CHECKS)/lms_widths_release_1_3 LMS_RTL="$(filter $(R13_RTL)/clock_gate.sv $(R13_RTL)/lms_%.sv,$(R13_RTL_FILES))"

check-release-1-3-lms-widths: $(R13_DIR)/patched
	$(MAKE) --no-print-directory check-lms-widths $(R13_LMS)

check-release-1-3-lms-widths-negative: $(R13_DIR)/patched
	$(MAKE) --no-print-directory check-lms-widths-negative $(R13_LMS)

# HAND-OFF VIEWS
# make views writes release 1.3's views in build/views/release_1_3, and make
# check-release-1-3-views compares them with release 1.1's (flow/recovery_release.mk).
.PHONY: views check-release-1-3-views

views: $(R13_DESIGN)
	$(MAKE) --no-print-directory recovery-views $(RELEASE_1_3)

check-release-1-3-views:
	$(MAKE) --no-print-directory check-recovery-views check-recovery-views-negative $(RELEASE_1_3)
