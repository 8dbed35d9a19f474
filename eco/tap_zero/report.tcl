# FINAL DATABASE
# The flow's own opener reads the ECO's final database with both corners.
set ::env(BUILD_DIR) $::env(ECO_DIR)
set ::clock_tree_built 1
set input final
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/slack_report.tcl
set reports $::env(ECO_DIR)/reports

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/final.spef

# REPORTS
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_report.tcl
write_clock_report $reports/final_clocks.txt
write_slack_report $reports/final_slack.txt
write_path_report $reports/final_paths.txt
report_checks -to [get_ports {tap_data* tap_valid}] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/tap_ports_setup.txt
report_checks -to [get_ports {tap_data* tap_valid}] -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/tap_ports_hold.txt
set counts [open $reports/final_cells.txt w]
puts $counts "placed cells [placed_cells] (no taps or fill)"
close $counts

puts [exec cat $reports/final_clocks.txt]
puts [exec cat $reports/final_slack.txt]
puts [exec cat $reports/final_cells.txt]
