set input 3_4_resized
source $::env(FLOW_DIR)/open.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/3_place.odb

# REPORTS
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

# SUPPLY CONNECTIONS
# The grid check comes last, because timing updates after it have crashed the session.
check_power_grid -net VDD
check_power_grid -net VSS
