# LIBRARIES
# The sequential views are the copies from eco_prepare.tcl, whose clock gates stay clocked in
# shift mode.
foreach name {SLOW_LIBS FAST_LIBS} {
  set ::env($name) [lmap lib $::env($name) {
    expr {[string match *_SEQ_* [file tail $lib]] ? "$::env(BUILD_DIR)/eco_lib/[file tail $lib]" : $lib}
  }]
}
set ::clock_tree_built 1
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/slack_report.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)

# MODES
# Nets that the repairs split keep their routed parasitics, and each read of the SPEF would name
# every pin that moved to a new net.
suppress_message STA 1651

# The timer holds one set of constraints, so each mode is opened on a cleared timer, with the
# checks that sign-off enables. The SPEF is read again after the SDC because set_load does not
# reach the net models that the SDC's clock arrivals have already built.
proc open_mode {sdc spef} {
  sta::clear_sta
  # The SDC helper remembers the referenced input delays of the last mode and would refuse the
  # same ports in the next one, although the cleared timer no longer holds them.
  set ::clock_arrival::referenced {}
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst slack of each corner in ps. Hold counts removal too.
proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {check delay group} {setup max {} hold min {} removal min asynchronous} {
      set options [list -path_delay $delay -scenes $corner -group_path_count 1]
      if {$group ne ""} {
        lappend options -path_group $group
      }
      set worst none
      foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $corner $check $worst
      puts "$corner $check [expr {$worst eq "none" ? $worst : [format "%.1f ps" $worst]}]"
    }
  }
  return $slacks
}

# ROUTED TIMING
set spef $::env(BUILD_DIR)/[expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_2_route.spef"}]
open_mode $shift_sdc $spef
dict set before shift [worst_slacks]
open_mode $func_sdc $spef
dict set before func [worst_slacks]
write_slack_report $reports/eco_slack_before.txt
puts [exec cat $reports/eco_slack_before.txt]

# Each instance's master and place, to find what the repairs change
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
set cells_before [placed_cells]

# INCREMENTAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# FUNCTIONAL MODE
# Pin swaps and buffer removal would change nets without changing any instance, and the nets to
# count are found from the changed instances. Sign-off's extraction put 22 pins of one net 3%
# over the 0.32 ns slew limit at FF that OpenROAD's extraction left under it (run P5), so the
# electrical repair keeps 5% below the limits.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# SHIFT MODE
open_mode $shift_sdc $spef
worst_slacks
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# FUNCTIONAL MODE AGAIN
open_mode $func_sdc $spef
worst_slacks
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new and resized cells move.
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
check_placement -verbose

# NETS TO REROUTE
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict get $places $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets with new pins"

# ROUTE
# The incremental global route gives the touched nets new guides and keeps the others'.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Routing only the touched nets among the settled wires did not converge: on P5 the detailed
# router stopped three times with DRT-1231 (pins of clock gate _64267_ without an access point,
# one pin per attempt) and then stalled at 267 violations, shorts and spacing against the
# supply rails and the settled lane clock nets. Every signal wire is therefore removed, and
# the whole design is routed again on its guides.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: wires of $unrouted nets removed for the detailed route"
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ROUTER VIOLATIONS
# Any text in the report stops the stage, also when no violation in it could be counted.
set drc [open $reports/eco_drc.rpt]
set text [read $drc]
close $drc
if {[string trim $text] ne ""} {
  error "ECO: detailed route left [regexp -all -line {^violation type} $text] violations,\
    see $reports/eco_drc.rpt"
}

global_connect
write_db $::env(BUILD_DIR)/5_3_eco.odb

# TIMING AFTER THE ECO
# Extraction rewrites the wires, so it comes after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/5_3_eco.spef
write_spef $spef
open_mode $shift_sdc $spef
dict set after shift [worst_slacks]
open_mode $func_sdc $spef
dict set after func [worst_slacks]
write_slack_report $reports/eco_slack_after.txt

set summary [open $reports/eco_slack.txt w]
puts $summary [format "%-6s %-6s %-8s %10s %10s" mode corner check before after]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold removal} {
      set row [list $mode $corner $check]
      foreach slacks [list $before $after] {
        set slack [dict get $slacks $mode $corner $check]
        lappend row [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
      }
      puts $summary [format "%-6s %-6s %-8s %10s %10s" {*}$row]
    }
  }
}
puts $summary "placed cells $cells_before before, [placed_cells] after (no taps or fill)"
puts $summary "$added cells added, $changed resized or moved, [dict size $touched] nets with new pins, all nets routed again"
close $summary
puts [exec cat $reports/eco_slack_after.txt]
puts [exec cat $reports/eco_slack.txt]
