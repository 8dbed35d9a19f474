SMALL_CHECKS := build/small_checks

.PHONY: check-utilization check-utilization-negative check-macro-power check-macro-power-negative

# UTILIZATION AND SLVT SHARE
UTILIZATION_DB ?= $(BUILD)/final.odb

check-utilization: $(UTILIZATION_DB)
	$(PYTHON_ODB) scripts/check_utilization.py $<

# Cells are swapped to SLVT in memory until two in five are, past the 35% limit
check-utilization-negative: $(UTILIZATION_DB)
	@mkdir -p $(SMALL_CHECKS)
	! $(PYTHON_ODB) scripts/check_utilization.py --negative $< > $(SMALL_CHECKS)/utilization_negative.log
	cat $(SMALL_CHECKS)/utilization_negative.log
	grep -q '^negative case, failure intended: check_utilization: FAIL SLVT share' $(SMALL_CHECKS)/utilization_negative.log

# MACRO POWER
# The table comes from 'signoff run signoff/merseburg_eqt.toml --only power'. A missing table fails.
MACRO_POWER ?= build/signoff/merseburg_eqt/power/instances.tsv

check-macro-power:
	python3 scripts/check_macro_power.py $(MACRO_POWER)

# A copy of the table with one fakeram raised to 3 mW, which the check must name
check-macro-power-negative:
	@mkdir -p $(SMALL_CHECKS)
	python3 scripts/check_macro_power.py $(MACRO_POWER) --spoil $(SMALL_CHECKS)/instances_spoiled.tsv
	! python3 scripts/check_macro_power.py --negative $(SMALL_CHECKS)/instances_spoiled.tsv > $(SMALL_CHECKS)/macro_power_negative.log
	cat $(SMALL_CHECKS)/macro_power_negative.log
	grep -q '^negative case, failure intended: check_macro_power: FAIL .* draws 3.000 mW, above 2.5 mW$$' \
	  $(SMALL_CHECKS)/macro_power_negative.log
