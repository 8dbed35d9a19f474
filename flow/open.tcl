# LIBRARIES
# Standard cells come first, so the session's units are ps and fF.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DATABASE AND CONSTRAINTS
read_db $::env(BUILD_DIR)/$input.odb
read_sdc $::env(FUNC_SDC)

# PARASITIC ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so the values of
# the extraction rules are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE)
