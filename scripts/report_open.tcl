# LIBRARIES
# Standard cells come first, so the session's units are ps and fF. The memories have one
# Liberty view, which serves every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(REPORT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DATABASE AND PARASITICS
read_db $::env(REPORT_DB)
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "read from $::env(REPORT_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimate, no SPEF"
}

# CONSTRAINTS
# The SDC picks the reference registers of the port budgets from propagated latencies only
# when it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_report.tcl
