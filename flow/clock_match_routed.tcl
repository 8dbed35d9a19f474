set ::clock_tree_built 1

# LIBRARIES
# One session holds the three corners, since every candidate is judged at all of them.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [string map [list _SS_ _${corner}_] $::env(SLOW_LIBS)] $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# DATABASE, CONSTRAINTS AND PARASITICS
# The routed parasitics stay on their nets when a cell is resized, so each candidate is timed
# with the wires it will have until the ECO stage routes them again.
read_db $::env(BUILD_DIR)/5_2_route.odb
set spef $::env(BUILD_DIR)/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}

# One measurement gives the clock's mean at every corner.
proc clock_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "clock_match_routed: $clock reaches no register on a propagated tree"
  }
  return [lmap corner $::corners {sta::time_sta_ui [dict get $means $corner]}]
}

# REFERENCE
# Release 1.1's means from its final database, the ones the chip is balanced to.
set reference {}
set channel [open $::env(CLOCK_MEAN_REFERENCE)]
foreach line [lrange [split [string trimright [read $channel] \n] \n] 2 end] {
  if {[llength $line] != 3} {
    error "clock_match_routed: unreadable reference line '$line'"
  }
  dict set reference [lindex $line 0] [lindex $line 1] [lindex $line 2]
}
close $channel
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $reference $clock $corner]} {
      error "clock_match_routed: no reference mean for $clock at $corner"
    }
  }
}

# TREE LEVELS
# A clock's knobs are the buffers that its port drives and the buffers that drive its registers.
# The core tree's root and taps serve for core_clk.
proc tree_levels {clock} {
  if {$clock eq "core_clk"} {
    return [list [get_cells clkbuf_core_root_*] [get_cells clkbuf_core_tap_*]]
  }
  set first {}
  set last {}
  set pending [list [[[ord::get_db_block] findBTerm $clock] getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$depth == 0} {
        lappend first [$inst getName]
      }
      set output [[$inst getFirstOutput] getNet]
      foreach load [$output getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[$load isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master]} {
          lappend last [$inst getName]
          break
        }
      }
      lappend pending $output [expr {$depth + 1}]
    }
  }
  return [list [get_cells $first] [get_cells [lsort -unique $last]]]
}

proc set_level {cells master} {
  foreach cell $cells {
    if {[get_property $cell ref_name] ne $master} {
      replace_cell $cell $master
    }
  }
}

proc differences {clock} {
  return [lmap mean [clock_means $clock] corner $::corners {expr {$mean - [dict get $::reference $clock $corner]}}]
}

proc worst_difference {clock} {
  return [tcl::mathfunc::max {*}[lmap difference [differences $clock] {expr {abs($difference)}}]]
}

# MATCHING
# The last level first, since it moves every register, then the first level with it.
set original_masters {}
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
set sizes $::env(CLOCK_MATCH_SIZES)
set report [open $reports/clock_match_routed.txt w]
puts $report [format "%-10s %-12s %-12s %24s %24s %6s" clock "first level" "last level" \
  "routed before (ps)" "routed after (ps)" cells]
foreach clock $clocks {
  lassign [tree_levels $clock] first last
  if {![llength $first] || ![llength $last]} {
    error "clock_match_routed: no tree levels found for $clock"
  }
  set before [lmap difference [differences $clock] {format %+.1f $difference}]
  set best [list [worst_difference $clock] [get_property [lindex $first 0] ref_name] [get_property [lindex $last 0] ref_name]]
  foreach level {2 1} {
    if {[lindex $best 0] <= $::env(CLOCK_MATCH_ROUTED_TOLERANCE_PS)} break
    foreach master $sizes {
      lassign $best worst first_master last_master
      if {$level == 2} {
        set last_master $master
      } else {
        set first_master $master
      }
      set_level $first $first_master
      set_level $last $last_master
      set worst [worst_difference $clock]
      puts [format "clock_match_routed: %s %s %s, worst difference %.2f ps" $clock $first_master $last_master $worst]
      flush stdout
      if {$worst < [lindex $best 0] - 0.05} {
        set best [list $worst $first_master $last_master]
      }
    }
    lassign $best worst first_master last_master
    set_level $first $first_master
    set_level $last $last_master
  }
  lassign $best worst first_master last_master
  set after [lmap difference [differences $clock] {format %+.1f $difference}]
  puts $report [format "%-10s %-12s %-12s %24s %24s %6d" $clock [string map {_ASAP7_75t_L {}} $first_master] \
    [string map {_ASAP7_75t_L {}} $last_master] [join $before /] [join $after /] [expr {[llength $first] + [llength $last]}]]
}

# LEGALIZATION AND GUIDES
# Only the resized tree cells move. Their nets get new guides, and the ECO stage then routes the
# whole design again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set locked {}
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $original_masters [$inst getName]]} {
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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/clock_match_congestion.rpt
global_connect
write_db $::env(BUILD_DIR)/5_2_1_matched.odb
puts $report "$resized tree cells resized"
close $report
puts [exec cat $reports/clock_match_routed.txt]
