# TIMING REPORTS
# An empty REPORT_SPEF times the database with placement estimates, which each report names.
REPORT_DB      ?= build/flow/final.odb
REPORT_SPEF    ?= build/flow/final.spef
REPORT_DIR     := build/timing_reports
REPORT_CORNERS := SS TT FF
REPORT_THREADS := 4

# LIMITS
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS      := 80
GRAY_DELAY_LIMIT_PS      := 800
GRAY_SKEW_LIMIT_PS       := 300
INGRESS_LIMIT_NS         := 12

export REPORT_DB REPORT_SPEF CLOCK_INSERTION_LIMIT_PS CLOCK_SKEW_LIMIT_PS GRAY_DELAY_LIMIT_PS
export GRAY_SKEW_LIMIT_PS INGRESS_LIMIT_NS

.PHONY: check-clocks check-clocks-negative check-gray check-gray-negative check-ingress check-ingress-negative

# $(call report_session,SCRIPT,REPORT,CORNER,SETTINGS) runs one script in a session of its own,
# so that no corner is timed with the delays of another. The typical and fast views of the
# standard cells have the same dates as the slow ones.
report_session = REPORT_CORNER=$(3) REPORT_FILE=$(REPORT_DIR)/$(2)_$(3).txt \
  REPORT_LIBS="$(subst _SS_,_$(3)_,$(SLOW_LIBS))" $(4) \
  openroad -no_init -no_splash -exit -threads $(REPORT_THREADS) scripts/$(1).tcl \
  > $(REPORT_DIR)/$(2)_$(3).log 2>&1

# $(call report_corners,SCRIPT,REPORT) runs every corner, shows each report and the errors in
# its log, and fails if any corner failed.
report_corners = @mkdir -p $(REPORT_DIR); status=0; \
  $(foreach corner,$(REPORT_CORNERS),rm -f $(REPORT_DIR)/$(2)_$(corner).txt; \
  echo "openroad scripts/$(1).tcl at $(corner)"; \
  $(call report_session,$(1),$(2),$(corner)) || \
  { status=1; grep -E '^(Error|\[ERROR)' $(REPORT_DIR)/$(2)_$(corner).log; }; \
  cat $(REPORT_DIR)/$(2)_$(corner).txt 2>/dev/null;) \
  exit $$status

# $(call report_negative,SCRIPT,REPORT,SETTINGS) runs the slow corner with a tightened limit,
# which must fail with a full report.
report_negative = @mkdir -p $(REPORT_DIR); rm -f $(REPORT_DIR)/$(2)_negative_SS.txt; \
  echo "openroad scripts/$(1).tcl at SS with $(3)"; \
  ! $(call report_session,$(1),$(2)_negative,SS,$(3)) && \
  sed 's/^/negative case, failure intended: /' $(REPORT_DIR)/$(2)_negative_SS.txt

# CLOCK TREES
check-clocks:
	$(call report_corners,clock_report,clocks)

# No tree meets a skew of 1 ps, so all five clocks must fail.
check-clocks-negative:
	$(call report_negative,clock_report,clocks,CLOCK_SKEW_LIMIT_PS=1)
	test $$(grep -c ' FAIL$$' $(REPORT_DIR)/clocks_negative_SS.txt) -eq 5

# GRAY POINTER BUSES
check-gray:
	$(call report_corners,gray_report,gray)

# No bus of seven flops meets a skew of 1 ps, so all eight buses must fail.
check-gray-negative:
	$(call report_negative,gray_report,gray,GRAY_SKEW_LIMIT_PS=1)
	test $$(grep -c ' FAIL$$' $(REPORT_DIR)/gray_negative_SS.txt) -eq 8

# INGRESS LATENCY
check-ingress:
	$(call report_corners,ingress_latency,ingress)

# The lane and core periods alone add up to more than 9 ns, so the total must fail against 9 ns.
check-ingress-negative:
	$(call report_negative,ingress_latency,ingress,INGRESS_LIMIT_NS=9)
	grep -q '^total .* FAIL$$' $(REPORT_DIR)/ingress_negative_SS.txt
