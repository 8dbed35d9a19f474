CHECKS        := build/checks
CHECK_THREADS := 4
CHECK_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_MODELS   := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS  := macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv

.PHONY: check-lms-widths check-lms-widths-negative check-four-state check-four-state-negative

# LMS WIDTHS
LMS_DIR     := $(CHECKS)/lms_widths
LMS_CASE    := $(LMS_DIR)/case
LMS_WIDTHS  := 1 2 3
LMS_RTL     := $(filter rtl/clock_gate.sv rtl/lms_%.sv,$(CHECK_RTL))
LMS_RESULTS := $(foreach width,$(LMS_WIDTHS),$(LMS_DIR)/result_w$(width).txt)

# LMS_FLIP=WINDOW:BIT flips one bit of an expected entry
LMS_FLIP ?=

$(LMS_CASE)/expected.txt: tests/lms_widths/generate.py model/eqt_model.py model/make_cases.py
	@mkdir -p $(LMS_DIR)
	python3 tests/lms_widths/generate.py $(LMS_CASE) > $(LMS_DIR)/generate.log
	cat $(LMS_DIR)/generate.log

# Each build takes CHECK_THREADS threads, so the order-only chain keeps them apart
# under make -j
$(LMS_DIR)/w2/sim: | $(LMS_DIR)/w1/sim
$(LMS_DIR)/w3/sim: | $(LMS_DIR)/w2/sim

$(LMS_DIR)/w%/sim: tests/lms_widths/lms_widths_tb.sv $(LMS_RTL) $(LMS_CASE)/expected.txt
	@mkdir -p $(@D)
	verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal --top-module lms_widths_tb \
	  -GW=$* -GWINDOWS=$$(wc -l < $(LMS_CASE)/expected.txt) -GCASE='"$(LMS_CASE)"' \
	  -GLOG='"$(LMS_DIR)/result_w$*.txt"' -Mdir $(@D) -o sim \
	  $(CELL_MODELS) $(LMS_RTL) tests/lms_widths/lms_widths_tb.sv > $(@D)/build.log 2>&1 \
	  || { grep -B2 -A6 '%Error' $(@D)/build.log | head -60; exit 1; }

$(LMS_DIR)/result_w%.txt: $(LMS_DIR)/w%/sim
	rm -f $@
	$< > $(LMS_DIR)/sim_w$*.log || echo "error 0 simulation ended with status $$?" >> $@
	grep '^W=' $(LMS_DIR)/sim_w$*.log

check-lms-widths: $(LMS_RESULTS)
	python3 tests/lms_widths/compare.py $(LMS_CASE) $(LMS_RESULTS) $(if $(LMS_FLIP),--flip $(LMS_FLIP))

# Tap 3 of window 3 is flipped in the expected entries, which every width must report
check-lms-widths-negative: $(LMS_RESULTS)
	! python3 tests/lms_widths/compare.py $(LMS_CASE) $(LMS_RESULTS) --flip 3:30 > $(LMS_DIR)/negative.log
	sed 's/^/negative case, failure intended: /' $(LMS_DIR)/negative.log
	grep -q '^[0-9]* passed, $(words $(LMS_WIDTHS)) failed$$' $(LMS_DIR)/negative.log

# FOUR-STATE RESET
FOUR_DIR := $(CHECKS)/four_state

$(FOUR_DIR)/%.vvp: tests/four_state/four_state_tb.sv $(CHECK_RTL) $(MACRO_MODELS)
	@mkdir -p $(@D)
	iverilog -g2012 -s four_state_tb -o $@ $(MACRO_MODELS) $(CELL_MODELS) \
	  $(if $(filter negative,$*),$(patsubst rtl/tap_push.sv,$(FOUR_DIR)/tap_push.sv,$(CHECK_RTL)),$(CHECK_RTL)) \
	  tests/four_state/four_state_tb.sv > $(FOUR_DIR)/$*_compile.log 2>&1 \
	  || { grep -v sorry $(FOUR_DIR)/$*_compile.log; exit 1; }
	@grep -v sorry $(FOUR_DIR)/$*_compile.log || true
	@echo "$$(grep -c sorry $(FOUR_DIR)/$*_compile.log) notes on unsupported constructs in $(FOUR_DIR)/$*_compile.log"

check-four-state: $(FOUR_DIR)/four_state.vvp
	vvp -n $<

# The copy of tap_push loses the reset of tap_valid, which must then show as X
$(FOUR_DIR)/tap_push.sv: rtl/tap_push.sv
	@mkdir -p $(@D)
	sed "0,/^ *tap_valid *<= 1'b0;/{//d}" $< > $@
	! cmp -s $< $@

$(FOUR_DIR)/negative.vvp: $(FOUR_DIR)/tap_push.sv

check-four-state-negative: $(FOUR_DIR)/negative.vvp
	! vvp -n $< > $(FOUR_DIR)/negative.log
	sed 's/^/negative case, failure intended: /' $(FOUR_DIR)/negative.log
	grep -q '^FAIL tap_valid' $(FOUR_DIR)/negative.log
