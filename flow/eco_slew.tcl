# ELECTRICAL ROUNDS AFTER THE ECO STAGE'S SECOND REPAIR
# The ECO stage repairs slew and capacitance on the parasitics of the route before it. A net that
# a repair creates has none, so the timer judges it by the wire load model, which gives it no
# wire, and its real slew is first seen when the stage's own route is extracted. In release 1.3's
# run K3 the second repair found 10 slew violations and inserted 5 buffers; after its route four
# pins on new and cloned nets stood up to 10% over the 320 ps limit at SS (runs/r13_mends.rst).
# While a pin is over a limit at the extraction of the last route, a round repairs from that
# extraction with the ECO stage's 5% margins, routes only the nets whose pins changed, and
# extracts again. A pin under its limit is left as it is: in run K5 a round started for pins
# within 5% of the limit, its route of the touched nets stopped on a pin of an untouched net
# without an access point (DRT-1231), and a second detailed route in the same session then left
# 170 violations against the supply rails. A route that stops or leaves violations stops the
# flow.
foreach name {SLOW_LIBS FAST_LIBS} {
  set ::env($name) [lmap lib $::env($name) {
    expr {[string match *_SEQ_* [file tail $lib]] ? "$::env(BUILD_DIR)/eco_lib/[file tail $lib]" : $lib}
  }]
}
set ::clock_tree_built 1
set input 5_3_1_0_eco
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/slack_report.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set rounds $::env(ECO_SLEW_ROUNDS)
suppress_message STA 1651

# The functional mode on a cleared timer, as in the ECO stage.
proc open_func {spef} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Least slew and capacitance slack over the limit at any pin of either corner, as a fraction of
# the limit, and the worst setup at SS and hold at FF in ps.
proc state {} {
  set slacks [list [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
  foreach {delay corner} {max slow min fast} {
    lappend slacks [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -scenes $corner \
      -group_path_count 1] {get_property $path slack}]]
  }
  return $slacks
}

proc drc_text {reports} {
  set drc [open $reports/eco_slew_drc.rpt]
  set text [read $drc]
  close $drc
  return [string trim $text]
}

set spef $::env(BUILD_DIR)/5_3_eco.spef
open_func $spef
set rows [list [format "%-6s %12s %12s %10s %10s %7s %7s %6s" round "slew slack" "cap slack" "setup SS" \
  "hold FF" added changed nets]]
lassign [state] slew capacitance setup hold
lappend rows [format "%-6s %11.1f%% %11.1f%% %10.1f %10.1f %7s %7s %6s" input [expr {100 * $slew}] \
  [expr {100 * $capacitance}] $setup $hold - - -]
set round 0
while {min($slew, $capacitance) < 0 && $round < $rounds} {
  incr round
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5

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
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_slew_congestion.rpt
  # Wires left on a touched net are removed (on run K3's database the incremental global route
  # had removed them all).
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/eco_slew_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  if {[drc_text $reports] ne ""} {
    error "ECO_SLEW: detailed route left [regexp -all -line {^violation type} [drc_text $reports]] violations,\
      see $reports/eco_slew_drc.rpt"
  }
  global_connect
  # Extraction rewrites the wires, so the database is written first.
  write_db $::env(BUILD_DIR)/5_3_1_eco.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/5_3_1_eco_$round.spef
  write_spef $spef
  open_func $spef
  lassign [state] slew capacitance setup hold
  lappend rows [format "%-6s %11.1f%% %11.1f%% %10.1f %10.1f %7d %7d %6d" $round [expr {100 * $slew}] \
    [expr {100 * $capacitance}] $setup $hold $added $changed [dict size $touched]]
}
if {!$round} {
  write_db $::env(BUILD_DIR)/5_3_1_eco.odb
}
lappend rows "slack is the least margin to a limit at any pin of either corner, as a share of the limit"
set report [open $reports/eco_slew.txt w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
if {min($slew, $capacitance) < 0} {
  error "ECO_SLEW: a pin is still over its slew or capacitance limit after $round rounds"
}
