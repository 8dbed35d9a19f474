# RELEASE 1.1 BENCH AGAINST RELEASE 1.0
# The bench with TAP_ZERO, built as sign-off builds it but on the unpatched RTL of design.json,
# whose tap_data holds the last tap set after tap_valid falls.
TAP_ZERO_BENCH   := build/tap_zero_bench
TAP_ZERO_THREADS := 4
TAP_ZERO_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TAP_ZERO_MODELS  := macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv \
                    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TAP_ZERO_RUN     := +verilator+seed+1 +test=reset_lane +period_ns=1.0
TAP_ZERO_FAILURE := tap_data while tap_valid is low

# Options as in sign-off's bench build, and its optimization level
TAP_ZERO_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTAP_ZERO \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: check-tap-zero-negative check-tap-zero-mutants check-tap-zero-mutants-negative

# $(call tap_zero_bench,RTL FILES,BENCH FILE) builds a bench at $@; release 1.3's negative case
# uses it too (eco/release_1_3/release.mk).
tap_zero_bench = @mkdir -p $(@D); \
  verilator --binary -j $(TAP_ZERO_THREADS) $(TAP_ZERO_VERILATOR_FLAGS) \
  --top-module merseburg_eqt_tb -Mdir $(@D)/obj -o ../bench \
  $(TAP_ZERO_MODELS) $(1) $(2) > $(@D)/build.log 2>&1 \
  || { grep -B2 -A6 '%Error' $(@D)/build.log | head -60; exit 1; }

$(TAP_ZERO_BENCH)/release_1_0/bench: tb/merseburg_eqt_tb.sv $(TAP_ZERO_RTL) $(TAP_ZERO_MODELS)
	$(call tap_zero_bench,$(TAP_ZERO_RTL),tb/merseburg_eqt_tb.sv)

# The run must end in the bench's own verdict, BENCH FAIL, and every failure it counts must
# be a report of tap_data while tap_valid is low. The bench prints 80 failures at most, and
# this run has fewer.
check-tap-zero-negative: $(TAP_ZERO_BENCH)/release_1_0/bench
	$< $(TAP_ZERO_RUN) > $(TAP_ZERO_BENCH)/negative.log 2>&1
	grep '^BENCH FAIL' $(TAP_ZERO_BENCH)/negative.log | sed 's/^/negative case, failure intended: /'
	@log=$(TAP_ZERO_BENCH)/negative.log; \
	reports=$$(grep -c '^BENCH FAIL [0-9.]* ns \[.*\] $(TAP_ZERO_FAILURE): ' $$log); \
	others=$$(grep '^BENCH FAIL' $$log | grep -vc '$(TAP_ZERO_FAILURE): '); \
	verdict=$$(grep '^BENCH ' $$log | tail -1); \
	expected="BENCH FAIL $$reports failed checks, first: $(TAP_ZERO_FAILURE): "; \
	echo "$$reports reports of $(TAP_ZERO_FAILURE), $$others other failures"; \
	[ "$$reports" -gt 0 ] && [ "$$reports" -le 80 ] && [ "$$others" = 0 ] && [ "$${verdict#"$$expected"}" != "$$verdict" ]

# MUTANTS OF THE TAP PORT GATE
# Sign-off's mutant draw puts none on release 1.1's new statement, so tests/tap_zero_mutants.py
# replaces it by each line of tests/tap_zero_mutants.txt and runs release 1.1's bench on each,
# after a control run of the unmutated RTL; every mutant must be killed. The negative case
# lists the unmutated statement as a mutant, which survives, so the check must fail.
TAP_ZERO_MUTANTS := build/tap_zero_mutants
TAP_ZERO_MUTANT_RUN = python3 tests/tap_zero_mutants.py --design $(ECO_DESIGN) --out $(TAP_ZERO_MUTANTS) \
  --models $(TAP_ZERO_MODELS) --verilator-flags '$(TAP_ZERO_VERILATOR_FLAGS)' --jobs 3 --threads $(TAP_ZERO_THREADS)

# eco-tap-zero-rtl (eco/tap_zero/eco.mk) writes the patched copy and its design file.
check-tap-zero-mutants: eco-tap-zero-rtl tests/tap_zero_mutants.py tests/tap_zero_mutants.txt
	$(TAP_ZERO_MUTANT_RUN) --mutants tests/tap_zero_mutants.txt | tee $(TAP_ZERO_MUTANTS).log

check-tap-zero-mutants-negative: eco-tap-zero-rtl tests/tap_zero_mutants.py
	@mkdir -p $(TAP_ZERO_MUTANTS)
	grep -o 'assign tap_data = tap_data_held & .*;' $(ECO_RTL)/merseburg_eqt.sv | sed 's/^/unmutated | /' \
	  > $(TAP_ZERO_MUTANTS)/unmutated.txt
	test "$$(wc -l < $(TAP_ZERO_MUTANTS)/unmutated.txt)" = 1
	! $(TAP_ZERO_MUTANT_RUN) --mutants $(TAP_ZERO_MUTANTS)/unmutated.txt > $(TAP_ZERO_MUTANTS)/negative.log 2>&1
	grep '^survived  unmutated ' $(TAP_ZERO_MUTANTS)/negative.log | sed 's/^/negative case, failure intended: /'
	grep -q '^FAIL 1 mutants not killed' $(TAP_ZERO_MUTANTS)/negative.log
