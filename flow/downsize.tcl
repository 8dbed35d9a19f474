set ::clock_tree_built 1
set input 4_cts_matched
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/slack_report.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

proc cell_area {} {
  set area 0.0
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set area_before [cell_area]
set cells_before [placed_cells]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# DOWNSIZING
# Cells on paths with more setup slack than the guard take narrower sizes, from a list of their
# own. Other Vts are barred, because a swap at this stage saves no area and would take the slack
# that downsizing needs.
set downsize_dont_use [concat $::env(DOWNSIZE_DONT_USE) {*_ASAP7_75t_R *_ASAP7_75t_SL}]
unset_dont_use $::env(DONT_USE)
set_dont_use $downsize_dont_use
repair_timing -recover_power $::env(DOWNSIZE_PATH_PERCENT) -setup_margin $::env(DOWNSIZE_SETUP_GUARD_PS)
unset_dont_use $downsize_dont_use
set_dont_use $::env(DONT_USE)
set area_sized [cell_area]

# SETUP
# Recovery can leave a few paths under the guard, which get the tree stage's repair again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap

# HOLD
# Weaker drivers move arrivals both ways, so functional hold is repaired again.
unset_case_analysis [get_ports {scan_en scan_in*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/4_cts.odb

# REPORTS
estimate_parasitics -placement
write_slack_report $reports/downsize_slack.txt
set counts [open $reports/downsize_cells.txt w]
puts $counts [format "cell area %.1f um2 before, %.1f um2 after downsizing, %.1f um2 after hold repair" \
  $area_before $area_sized [cell_area]]
puts $counts "placed cells $cells_before before, [placed_cells] after"
close $counts
puts [exec cat $reports/downsize_slack.txt]
puts [exec cat $reports/downsize_cells.txt]
