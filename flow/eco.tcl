set ::clock_tree_built 1
set input 5_2_route
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/slack_report.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_slack_report $reports/eco_slack_before.txt
puts [exec cat $reports/eco_slack_before.txt]

# REPAIR
# Only the last misses are mended here. Every moved or new cell's nets lose their wires and are
# routed again, and the rest of the routing stays.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "routed worst setup [sta::format_time $setup 1] ps, worst hold [sta::format_time $hold 1] ps"
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

if {$setup < 0 || $hold < [expr {$::env(HOLD_MARGIN_PS) * 1e-12}]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_in*}]
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

  # Cells that kept their place and size are locked, so that legalization moves only the new and
  # resized ones and the rest of the routing stays.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_case_analysis 0 [get_ports {scan_en scan_in*}]

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets rerouted"
  # The incremental route cannot rip up settled nets, so a little overflow is left to the
  # detailed router.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
  detailed_route \
    -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
} else {
  puts "ECO: no miss, nothing changed"
}

check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/5_3_eco.odb
