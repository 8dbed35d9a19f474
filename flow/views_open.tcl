# OPEN ONE CORNER OF A RELEASE'S DATABASE FOR ITS VIEWS
# Sourced by views.tcl, views_sdc.tcl and output_arrivals.tcl: the libraries VIEWS_LIBS with
# the memories' views, the database VIEWS_DB, its parasitics VIEWS_SPEF and the constraints
# VIEWS_SDC, with propagated clocks.
# LIBRARIES
# The memories have a typical Liberty view only, which serves every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DATABASE AND PARASITICS
# The platform's extraction rules have a single RC corner, so one SPEF serves all three
# sessions. Without a SPEF the wires are estimated from placement, which is only good enough
# to try the script on a database before routing.
read_db $::env(VIEWS_DB)
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
