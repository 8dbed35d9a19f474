# POWER BREAKDOWN
POWER_DB          ?= build/eco_tap_zero/final.odb
POWER_SIGNOFF     ?= build/signoff/power_release_1_1
POWER_REPORT      ?= build/power_reports/release_1_1
POWER_LIMITS      ?= signoff/merseburg_eqt.limits.toml
POWER_TOLERANCE   ?= 0.2
POWER_VOLTAGE     ?= 0.7
POWER_NEGATIVE_DB ?= build/flow/final.odb
POWER_NEGATIVE    ?= build/power_reports/negative
POWER_TT_LIBS     ?= $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)
POWER_SS_LIBS     ?= $(SLOW_LIBS) $(MACRO_LIBS)

# Arguments: corner, database, libraries, parasitics, output folder, activity scale
power_session = { mkdir -p $(5) && env POWER_CORNER=$(1) POWER_DB=$(2) POWER_LIBS="$(3)" POWER_SPEF="$(4)" \
  POWER_PORTS=$(POWER_SIGNOFF)/power/ports.sdc POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
  POWER_OUT=$(5) POWER_ACTIVITY_SCALE=$(6) \
  openroad -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl > $(5)/session_$(1).log 2>&1; }
power_check = python3 scripts/power_breakdown.py --report $(1) --signoff $(POWER_SIGNOFF) --limits $(POWER_LIMITS) \
  --tolerance $(POWER_TOLERANCE) --voltage $(POWER_VOLTAGE)
power_status = { grep -m 12 -E '^(FAIL|SESSION|ACTIVITY|CLOCK NETS|STOPPED)' $(1)/session_$(2).log; \
  grep -E '^FAIL [0-9]+ problems' $(1)/session_$(2).log || true; }

.PHONY: power-breakdown power-breakdown-negative power-breakdown-negative-activity

power-breakdown: scripts/power_breakdown.tcl scripts/power_breakdown.py
	rm -rf $(POWER_REPORT)
	$(call power_session,TT,$(POWER_DB),$(POWER_TT_LIBS),$(POWER_SIGNOFF)/parasitics/TT.spef,$(POWER_REPORT),1.0) \
	  || { $(call power_status,$(POWER_REPORT),TT); exit 1; }
	$(call power_status,$(POWER_REPORT),TT)
	$(call power_session,SS,$(POWER_DB),$(POWER_SS_LIBS),,$(POWER_REPORT),1.0) \
	  || { $(call power_status,$(POWER_REPORT),SS); exit 1; }
	$(call power_status,$(POWER_REPORT),SS)
	$(call power_check,$(POWER_REPORT))

# The workload scaled by 1 % moves the total beyond the tolerance.
power-breakdown-negative: scripts/power_breakdown.tcl scripts/power_breakdown.py
	rm -rf $(POWER_NEGATIVE)/scaled
	$(call power_session,TT,$(POWER_DB),$(POWER_TT_LIBS),$(POWER_SIGNOFF)/parasitics/TT.spef,$(POWER_NEGATIVE)/scaled,1.01)
	$(call power_session,SS,$(POWER_DB),$(POWER_SS_LIBS),,$(POWER_NEGATIVE)/scaled,1.01)
	! $(call power_check,$(POWER_NEGATIVE)/scaled) > $(POWER_NEGATIVE)/scaled/check.log
	grep '^FAIL\|^CHECK\|^Block total' -A1 $(POWER_NEGATIVE)/scaled/check.log | sed 's/^/negative case, failure intended: /'
	grep -q "^FAIL the block total .* differs from sign-off's power_mw" $(POWER_NEGATIVE)/scaled/check.log

# Release 1.0's database against release 1.1's activity leaves the renamed tap registers' pins
# without activity.
power-breakdown-negative-activity: scripts/power_breakdown.tcl scripts/power_breakdown.py
	rm -rf $(POWER_NEGATIVE)/release_1_0
	! $(call power_session,TT,$(POWER_NEGATIVE_DB),$(POWER_TT_LIBS),$(POWER_SIGNOFF)/parasitics/TT.spef,$(POWER_NEGATIVE)/release_1_0,1.0)
	$(call power_status,$(POWER_NEGATIVE)/release_1_0,TT) | sed 's/^/negative case, failure intended: /'
	grep -q '^FAIL pin tap_data.* has no activity' $(POWER_NEGATIVE)/release_1_0/session_TT.log
