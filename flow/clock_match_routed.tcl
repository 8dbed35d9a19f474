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
# A clock's knobs are the buffers that its port drives (the first level), the buffers that
# drive its registers (the last level), and each level of buffers between them, counted from
# the port. The core tree's root and taps are its first and last levels, and its middle levels
# are the repeaters, centre and quadrant buffers between them. On run K3's routed database of
# release 1.3, core_clk stayed 2.8 ps late at SS with the first and last levels at their
# fastest sizes, while the repeater after the root one size smaller made it 3.5 ps earlier,
# since it loads the root less (runs/r13_mends.rst).
proc tree_levels {clock} {
  set block [ord::get_db_block]
  set first {}
  set last {}
  set middle {}
  if {$clock eq "core_clk"} {
    set first [lmap cell [get_cells clkbuf_core_root_*] {get_full_name $cell}]
    set last [lmap cell [get_cells clkbuf_core_tap_*] {get_full_name $cell}]
    set pending {}
    foreach name $first {
      lappend pending [[[$block findInst $name] getFirstOutput] getNet] 0
    }
    while {[llength $pending]} {
      set pending [lassign $pending net depth]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $last} continue
        dict lappend middle $depth [$inst getName]
        lappend pending [[$inst getFirstOutput] getNet] [expr {$depth + 1}]
      }
    }
  } else {
    set all {}
    set pending [list [[$block findBTerm $clock] getNet] 0]
    while {[llength $pending]} {
      set pending [lassign $pending net depth]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend all [$inst getName] $depth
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
    foreach {name depth} $all {
      if {$name ni $first && $name ni $last} {
        dict lappend middle $depth $name
      }
    }
  }
  set groups {}
  foreach depth [lsort -integer [dict keys $middle]] {
    lappend groups [get_cells [lsort -unique [dict get $middle $depth]]]
  }
  return [list [get_cells $first] [get_cells [lsort -unique $last]] $groups]
}

proc set_level {cells master} {
  foreach cell $cells {
    if {[get_property $cell ref_name] ne $master} {
      replace_cell $cell $master
    }
  }
}

# Sizes of every knob: the first and last levels take one master each, a middle level one
# master or its cells' original ones.
proc apply_masters {first last middle masters originals} {
  set_level $first [dict get $masters first]
  set_level $last [dict get $masters last]
  for {set index 0} {$index < [llength $middle]} {incr index} {
    set master [dict get $masters $index]
    foreach cell [lindex $middle $index] {
      set target [expr {$master eq "original" ? [dict get $originals [get_full_name $cell]] : $master}]
      if {[get_property $cell ref_name] ne $target} {
        replace_cell $cell $target
      }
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
set original_masters {}
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
set sizes $::env(CLOCK_MATCH_SIZES)
set report [open $reports/clock_match_routed.txt w]
puts $report [format "%-10s %-12s %-12s %-12s %24s %24s %6s" clock "first level" "last level" \
  "middle level" "routed before (ps)" "routed after (ps)" cells]
foreach clock $clocks {
  lassign [tree_levels $clock] first last middle
  if {![llength $first] || ![llength $last]} {
    error "clock_match_routed: no tree levels found for $clock"
  }
  # Release 1.2 matched with the first and last levels alone, and rebuilds so.
  if {!$::env(CLOCK_MATCH_ROUTED_STEPS)} {
    set middle {}
  }
  # A middle level's cells keep their own sizes until one size for all of them does better.
  set middle_original {}
  foreach group $middle {
    foreach cell $group {
      dict set middle_original [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  set before [lmap difference [differences $clock] {format %+.1f $difference}]
  # A knob is a level: first, last, or the index of a middle level.
  set masters [dict create first [get_property [lindex $first 0] ref_name] last [get_property [lindex $last 0] ref_name]]
  for {set index 0} {$index < [llength $middle]} {incr index} {
    dict set masters $index original
  }
  set best [list [worst_difference $clock] $masters]
  # The last level first, since it moves every register, then the first level, then each middle
  # level from the port on, and the first two again with the middle levels' new sizes.
  set knobs {last first}
  if {[llength $middle]} {
    for {set index 0} {$index < [llength $middle]} {incr index} {
      lappend knobs $index
    }
    lappend knobs last first
  }
  foreach knob $knobs {
    if {[lindex $best 0] <= $::env(CLOCK_MATCH_ROUTED_TOLERANCE_PS)} break
    foreach master $sizes {
      set trial [dict replace [lindex $best 1] $knob $master]
      apply_masters $first $last $middle $trial $middle_original
      set worst [worst_difference $clock]
      puts [format "clock_match_routed: %s %s, worst difference %.2f ps" $clock \
        [string map {_ASAP7_75t_L {}} [dict values $trial]] $worst]
      flush stdout
      if {$worst < [lindex $best 0] - 0.05} {
        set best [list $worst $trial]
      }
    }
    apply_masters $first $last $middle [lindex $best 1] $middle_original
  }
  lassign $best worst masters
  set first_master [dict get $masters first]
  set last_master [dict get $masters last]
  set middle_master [join [lmap index [lsort -integer [lrange [dict keys $masters] 2 end]] {
    string map {_ASAP7_75t_L {}} [dict get $masters $index]
  }] /]
  if {$middle_master eq ""} {
    set middle_master -
  }

  # FINE STEPS
  # Whole levels move a clock's mean in steps of a few ps. When they leave it outside the
  # tolerance, single cells of the last level take a neighbouring size, the step that narrows the
  # worst difference most first, as long as one narrows it by 0.05 ps. On run K3's routed
  # database they matched lane_clk1 and lane_clk3, which the two levels had left 0.8 and 2.7 ps
  # early at SS.
  set steps 0
  while {$::env(CLOCK_MATCH_ROUTED_STEPS) && $worst > $::env(CLOCK_MATCH_ROUTED_TOLERANCE_PS) && $steps < 40} {
    set step {}
    foreach cell $last {
      set master [get_property $cell ref_name]
      set index [lsearch -exact $sizes $master]
      foreach other [list [lindex $sizes [expr {$index - 1}]] [lindex $sizes [expr {$index + 1}]]] {
        if {$index < 0 || $other eq "" || $other eq $master} continue
        replace_cell $cell $other
        set trial [worst_difference $clock]
        replace_cell $cell $master
        if {$trial < $worst - 0.05 && (![llength $step] || $trial < [lindex $step 0])} {
          set step [list $trial $cell $other]
        }
      }
    }
    if {![llength $step]} break
    lassign $step worst cell other
    replace_cell $cell $other
    incr steps
    puts [format "clock_match_routed: %s step %d, %s to %s, worst difference %.2f ps" $clock $steps \
      [get_full_name $cell] $other $worst]
    flush stdout
  }
  if {$steps} {
    set last_master "$last_master+$steps"
  }
  set after [lmap difference [differences $clock] {format %+.1f $difference}]
  puts $report [format "%-10s %-12s %-12s %-12s %24s %24s %6d" $clock [string map {_ASAP7_75t_L {}} $first_master] \
    [string map {_ASAP7_75t_L {}} $last_master] $middle_master [join $before /] \
    [join $after /] [expr {[llength $first] + [llength $last] + [llength [concat {*}$middle]]}]]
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
