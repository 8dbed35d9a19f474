set ::clock_tree_built 1
set input 5_2_1_matched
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

# ROUTED PARASITICS
# The detailed route's parasitics stay on their nets when a cell is resized.
set spef $::env(BUILD_DIR)/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set area_before [cell_area]
report_worst_slack -max -digits 1

# DOWNSIZING
# As after the tree, at the routed parasitics. The ECO stage that follows repairs setup and hold
# in both modes and routes the whole design again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set downsize_dont_use [concat $::env(DOWNSIZE_DONT_USE) {*_ASAP7_75t_R *_ASAP7_75t_SL}]
unset_dont_use $::env(DONT_USE)
set_dont_use $downsize_dont_use
repair_timing -recover_power $::env(DOWNSIZE_PATH_PERCENT) -setup_margin $::env(DOWNSIZE_SETUP_GUARD_PS)
unset_dont_use $downsize_dont_use
set_dont_use $::env(DONT_USE)
report_worst_slack -max -digits 1

# LEGALIZATION AND GUIDES
# Only resized cells move, and their nets get new guides.
set locked {}
set resized 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [dict get $masters [$inst getName]]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/downsize_routed_congestion.rpt
global_connect
write_db $::env(BUILD_DIR)/5_2_2_downsized.odb

set counts [open $reports/downsize_routed_cells.txt w]
puts $counts [format "cell area %.1f um2 before, %.1f um2 after downsizing at the routed parasitics, %d cells resized" \
  $area_before [cell_area] $resized]
close $counts
puts [exec cat $reports/downsize_routed_cells.txt]
