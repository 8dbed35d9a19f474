# LIBRARIES
# The sequential views are the copies from eco_prepare.tcl, whose clock gates stay clocked in
# shift mode.
foreach name {SLOW_LIBS FAST_LIBS} {
  set ::env($name) [lmap lib $::env($name) {
    expr {[string match *_SEQ_* [file tail $lib]] ? "$::env(BUILD_DIR)/eco_lib/[file tail $lib]" : $lib}
  }]
}
set start [clock seconds]
set ::clock_tree_built 1
set input 5_3_1_eco
source $::env(FLOW_DIR)/open_corners.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set guard $::env(RECOVER_SETUP_GUARD_PS)
suppress_message STA 1651

# PARASITICS
# Extraction rewrites the wires of the session's database, so the database that is written is
# a second copy of the input, which takes the same swaps.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/5_3_vt.spef
write_spef $spef
set output_db [odb::dbDatabase_create]
odb::read_db $output_db $::env(BUILD_DIR)/$input.odb
set output_block [[$output_db getChip] getBlock]

# MODES
# Each mode is opened on a cleared timer, as in the ECO stage.
proc open_mode {sdc spef} {
  sta::clear_sta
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
    }
  }
  return $slacks
}

# Setup slack of each endpoint under the guard at the slow corner
proc endpoints_under_guard {} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $::guard] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $endpoint]
    }
  }
  return $slacks
}

# Endpoints below min(slack before, guard). The 1 fs tolerance absorbs rounding only.
proc guard_misses {} {
  set misses {}
  dict for {name entry} [endpoints_under_guard] {
    set floor $::guard
    if {[dict exists $::guard_floor $name]} {
      set floor [expr {min($floor, [dict get $::guard_floor $name])}]
    }
    if {[lindex $entry 0] < $floor - 0.001} {
      dict set misses $name $entry
    }
  }
  return $misses
}

# Least slew and capacitance slack over the limit at any pin of either corner
proc limit_slacks {} {
  list [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]
}

proc limits_hold {} {
  lassign [limit_slacks] slew capacitance
  expr {$slew >= $::slew_floor && $capacitance >= $::capacitance_floor}
}

proc slow_leakage {} {
  sta::redirect_string_begin
  report_power -scene slow
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> leakage]
      || ![string is double -strict $leakage]} {
    error "VT: no total leakage in the power report\n$text"
  }
  return $leakage
}

proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc format_slack {slack} {
  expr {$slack eq "none" ? $slack : [format %.1f $slack]}
}

# TIMING BEFORE
open_mode $::env(SHIFT_SDC) $spef
dict set before shift [worst_slacks]
open_mode $::env(FUNC_SDC) $spef
dict set before func [worst_slacks]
set leakage_before [slow_leakage]
set counts_before [vt_counts]
set guard_floor {}
dict for {name entry} [endpoints_under_guard] {
  dict set guard_floor $name [lindex $entry 0]
}
# The ECO stage repaired with 5% margins, and pins it left closer to a limit keep their slack.
lassign [limit_slacks] slew_before capacitance_before
set slew_floor [expr {min($slew_before, 0.05)}]
set capacitance_floor [expr {min($capacitance_before, 0.05)}]
puts "VT: [dict size $guard_floor] endpoints under the $guard ps guard, least slew and capacitance\
  slack over limit [format %.3f $slew_before] and [format %.3f $capacitance_before]"

# CLOCK NETWORK
# Every cell reached from a clock port through buffers, inverters, logic and clock gates, and
# every clock gate, keeps its master. Registers and memories end the trace.
set clock_cells {}
set nets {}
foreach port {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "VT: no clock port $port"
  }
  lappend nets [$bterm getNet]
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set clock_cells [$inst getName] 1
  }
}
puts "VT: [dict size $clock_cells] clock network cells and clock gates kept"

# FOOTPRINTS
# A twin must match in size, pin shapes and routing obstructions, so that no wire changes.
proc footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  list [$master getWidth] [$master getHeight] [lsort $shapes]
}

set twins {}
proc twin {master} {
  set name [$master getName]
  if {![dict exists $::twins $name]} {
    set twin [$::db findMaster [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R]]
    if {$twin ne "NULL" && [footprint $twin] ne [footprint $master]} {
      error "VT: [$twin getName] differs from $name in size, pins or obstructions"
    }
    dict set ::twins $name $twin
  }
  dict get $::twins $name
}

# CANDIDATES
# A cell is swapped only where its own setup slack, that of every net it loads and that of the
# outputs of the cells it drives is at least RECOVER_SWAP_SLACK_PS, so that a path of swapped
# cells keeps the guard and a critical net does not see another input capacitance
# (doc/recovery.rst, Guards). The timer gives an output the worst slew of all its input arcs, so
# the slower edge of an RVT cell at a side input reaches the critical path through the cell it
# drives: an INVx1 and a BUFx2 at the side inputs of a MAJx2 took 0.76 ps from the
# latest_taps endpoints in release 1.0. Registers stay LVT, since an RVT
# clock pin has another capacitance and so moves the arrival of its leaf. XOR2, XNOR2 and HA stay LVT
# because the platform's RVT FF view of them carries a non-unate arc that the SS view lacks
# (STA-1111), so the fast corner's hold would rest on arcs that the two views do not share.
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

set swap_slack $::env(RECOVER_SWAP_SLACK_PS)
set candidates {}
set kept_slack 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]
      || [regexp {^(TIEHI|TIELO|TAPCELL|FILLER|DECAP|ICG|XOR2|XNOR2|HA|SDF|DFF)} $name]
      || [dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  set rvt [twin $master]
  if {$rvt eq "NULL"} continue
  set slack 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set slack [expr {min($slack, [pin_slack $pin])}]
    if {$direction eq "input"} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set slack [expr {min($slack, [pin_slack $driver])}]
      }
    } else {
      # Side loads. The input of a register or memory moves no output slew.
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set load_cell [get_cells -quiet -of_objects $load]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)} [get_property $load_cell ref_name]]} continue
        foreach output [get_pins -quiet -of_objects $load_cell -filter "direction == output"] {
          set slack [expr {min($slack, [pin_slack $output])}]
        }
      }
    }
  }
  if {$slack < $swap_slack} {
    incr kept_slack
    continue
  }
  lappend candidates [list $inst $master $rvt $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "VT: [llength $candidates] candidates, $kept_slack LVT cells under [format %.0f $swap_slack] ps kept"

# SWAPS
# The masters change through the database, whose callbacks keep the timer in step.
proc swap {cells to} {
  foreach cell $cells {
    lassign $cell inst lvt rvt
    $inst swapMaster [expr {$to eq "R" ? $rvt : $lvt}]
  }
}

# A batch that breaks a limit is halved until the cells that break it are found and reverted.
proc keep_within_limits {cells} {
  if {[limits_hold]} {
    return $cells
  }
  swap $cells L
  if {[llength $cells] == 1} {
    return {}
  }
  set half [expr {[llength $cells] / 2}]
  set kept {}
  foreach part [list [lrange $cells 0 $half-1] [lrange $cells $half end]] {
    swap $part R
    lappend kept {*}[keep_within_limits $part]
  }
  return $kept
}

set batch_count 1
set batch_size [expr {([llength $candidates] + $batch_count - 1) / $batch_count}]
set swapped {}
set reverted_guard 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
  set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
  swap $batch R

  # Cells on the worst path to a missed endpoint, on a net of that path, on a side input of a cell
  # of that path, or on the clock net of its registers go back to LVT. Each cell takes little of
  # its slack, but a path of many swapped cells can lose far more than any one cell's slack, so
  # this takes several rounds. A batch that still misses after ten rounds goes back whole.
  for {set round 1} {$round <= 10 && [dict size [set misses [guard_misses]]]} {incr round} {
    puts "VT: round $round, [dict size $misses] endpoints below their floor"
    set cone_nets {}
    dict for {name entry} $misses {
      set path [lindex [find_timing_paths -path_delay max -scenes slow -to [lindex $entry 1]] 0]
      if {$path eq "" || $path eq "NULL"} continue
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin ne "NULL"} {
          lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin]]
        }
      }
      lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet -of_objects [lindex $entry 1]]]
      foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set cone_nets [get_full_name $net] 1
        }
      }
    }
    set back {}
    set stay {}
    foreach cell $batch {
      set hit 0
      foreach iterm [[lindex $cell 0] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $cone_nets [$net getName]]} {
          set hit 1
        }
      }
      lappend [expr {$hit ? "back" : "stay"}] $cell
    }
    swap $back L
    incr reverted_guard [llength $back]
    set batch $stay
  }
  if {[dict size [guard_misses]]} {
    swap $batch L
    incr reverted_guard [llength $batch]
    set batch {}
  }

  set size [llength $batch]
  set batch [keep_within_limits $batch]
  lappend swapped {*}$batch
  set top [lindex $candidates $first 3]
  puts "VT: batch from slack [expr {$top > 1e29 ? "unconstrained" : [format "%.1f ps" $top]}],\
    $size cells past the guard, [llength $batch] within the limits, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
puts "VT: [llength $swapped] cells swapped, $reverted_guard reverted for the guard"

# SETUP REPAIR BY FASTER TWINS
# The ECO stage's last full route moves long nets with weak drivers by 10 to 20 ps, after its
# repair has run (run A2 ended at -11.3 ps at SS). Endpoints under RECOVER_REPAIR_TARGET_PS at
# the slow corner take, one cell a path a round, the faster twin of the slowest logic cell on
# their worst path: RVT to LVT, else LVT to SLVT. A twin keeps the footprint, so no wire moves
# and the extraction above stays exact. Clock network cells, registers and the cells that the
# recovery leaves out stay as they are, and a cell whose pins keep less than
# RECOVER_REPAIR_HOLD_PS of hold at either corner is not made faster (doc/recovery.rst, Guards).
set repair_target $::env(RECOVER_REPAIR_TARGET_PS)
set repair_hold $::env(RECOVER_REPAIR_HOLD_PS)
set faster_twins {}
proc faster_twin {master} {
  set name [$master getName]
  if {![dict exists $::faster_twins $name]} {
    set twin NULL
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
      if {[string match *$from $name]} {
        set twin [$::db findMaster [regsub "$from\$" $name $to]]
        break
      }
    }
    if {$twin ne "NULL" && [footprint $twin] ne [footprint $master]} {
      error "VT: [$twin getName] differs from $name in size, pins or obstructions"
    }
    dict set ::faster_twins $name $twin
  }
  dict get $::faster_twins $name
}
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}
set repaired {}
set repair_rounds 0
set repair_refused {}
set worst_before_repair [expr {[sta::worst_slack_cmd max] * 1e12}]
for {set round 1} {$round <= 40} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $repair_target]
  if {![llength $paths]} break
  # The points are read before any hold query, which would search again and free the paths.
  set path_points {}
  foreach path $paths {
    lappend path_points [lmap point [get_property $path points] {
      list [get_property $point pin] [get_property $point arrival]
    }]
  }
  set chosen {}
  foreach points $path_points {
    set best ""
    set previous_arrival ""
    foreach point $points {
      lassign $point pin arrival
      # Ports have no cell and end the walk's candidates.
      if {$pin ne "NULL" && $previous_arrival ne "" && [get_property $pin direction] eq "output"
          && ![catch {get_cells -quiet -of_objects $pin} cell] && [llength $cell] == 1} {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        set delay [expr {$arrival - $previous_arrival}]
        if {$inst ne "NULL" && ![dict exists $clock_cells $name] && ![$inst isDoNotTouch]
            && ![dict exists $repair_refused $name]} {
          set master [$inst getMaster]
          if {![regexp {^(TIEHI|TIELO|TAPCELL|FILLER|DECAP|ICG|XOR2|XNOR2|HA|SDF|DFF|DHL|DLL)} [$master getName]]
              && [$master getType] eq "CORE" && [faster_twin $master] ne "NULL"
              && ($best eq "" || $delay > [lindex $best 1])} {
            set hold 1e30
            foreach cell_pin [get_pins -of_objects $cell] {
              set hold [expr {min($hold, [hold_slack $cell_pin])}]
            }
            if {$hold >= $repair_hold} {
              set best [list $inst $delay]
            } else {
              dict set repair_refused $name $hold
            }
          }
        }
      }
      set previous_arrival $arrival
    }
    if {$best ne ""} {
      dict set chosen [[lindex $best 0] getName] [lindex $best 0]
    }
  }
  if {![dict size $chosen]} break
  dict for {name inst} $chosen {
    set from [$inst getMaster]
    set to [faster_twin $from]
    $inst swapMaster $to
    lappend repaired [list $name [$from getName] [$to getName]]
  }
  set repair_rounds $round
  puts "VT: repair round $round, [llength $paths] endpoints under [format %.1f $repair_target] ps,\
    [dict size $chosen] cells made faster, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
set repair_left [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $repair_target]]
puts "VT: [llength $repaired] cells made faster in $repair_rounds rounds, $repair_left endpoints\
  still under [format %.1f $repair_target] ps, [dict size $repair_refused] cells refused for hold"

# TIMING AFTER
# The modes are opened again on a cleared timer, so the checks do not rest on the incremental
# updates.
set guard_misses_after [guard_misses]
lassign [limit_slacks] slew_after capacitance_after
set limits_after [limits_hold]
set leakage_after [slow_leakage]
set counts_after [vt_counts]
open_mode $::env(FUNC_SDC) $spef
dict set after func [worst_slacks]
set guard_misses_clean [guard_misses]
lassign [limit_slacks] slew_clean capacitance_clean
set limits_clean [limits_hold]
open_mode $::env(SHIFT_SDC) $spef
dict set after shift [worst_slacks]

# REPORT
set families {}
foreach cell $swapped {
  regexp {^(.+?)x[0-9p]+f?_ASAP7} [[lindex $cell 1] getName] -> family
  dict incr families $family
}
set failures {}
set text {}
lappend text "Vt recovery, LVT to RVT, setup guard $guard ps at the slow corner in func mode"
lappend text ""
lappend text [format "%-8s %8s %8s" Vt before after]
foreach vt {L R SL} {
  lappend text [format "%-8s %8d %8d" ${vt}VT [dict get $counts_before $vt] [dict get $counts_after $vt]]
}
lappend text "(placed cells, no taps or fill)"
lappend text ""
lappend text "candidates [llength $candidates], LVT cells under the guard kept $kept_slack,\
  clock network cells and clock gates kept [dict size $clock_cells]"
lappend text "swapped [llength $swapped], reverted for the guard $reverted_guard"
lappend text ""
lappend text "setup repair to [format %.1f $repair_target] ps at the slow corner: worst setup\
  [format %.1f $worst_before_repair] ps before, [llength $repaired] cells made faster in $repair_rounds\
  rounds, $repair_left endpoints left under the target, [dict size $repair_refused] cells refused\
  for less than [format %.1f $repair_hold] ps of hold"
set repair_kinds {}
foreach cell $repaired {
  lassign $cell name from to
  dict incr repair_kinds "[regsub {^.*_ASAP7_75t_} $from {}] to [regsub {^.*_ASAP7_75t_} $to {}]"
}
dict for {kind count} $repair_kinds {
  lappend text "  $kind: $count"
}
foreach cell $repaired {
  lappend text "  [join $cell { }]"
}
lappend text ""
lappend text [format "%-12s %8s" family swapped]
foreach family [lsort [dict keys $families]] {
  lappend text [format "%-12s %8d" $family [dict get $families $family]]
}
lappend text ""
lappend text [format "%-6s %-6s %-8s %10s %10s" mode corner check before after]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold removal} {
      set old [dict get $before $mode $corner $check]
      set new [dict get $after $mode $corner $check]
      lappend text [format "%-6s %-6s %-8s %10s %10s" $mode $corner $check [format_slack $old] \
        [format_slack $new]]
      if {$check eq "setup"} continue
      if {$old ne "none" && $new eq "none"} {
        lappend failures "$mode $corner $check has no path after the swaps"
      } elseif {$new ne "none" && $old ne "none" && $new < $old - 0.5} {
        lappend failures "$mode $corner $check worse by more than 0.5 ps"
      } elseif {$new ne "none" && $new < 0 && ($old eq "none" || $old >= 0)} {
        lappend failures "$mode $corner $check negative after the swaps"
      }
    }
  }
}
lappend text ""
lappend text [format "endpoints under the guard before %d, below their floor after %d (incremental)\
  and %d (cleared timer)" [dict size $guard_floor] [dict size $guard_misses_after] \
  [dict size $guard_misses_clean]]
lappend text [format "least slew slack over limit %.3f before, %.3f after" $slew_before $slew_clean]
lappend text [format "least capacitance slack over limit %.3f before, %.3f after" \
  $capacitance_before $capacitance_clean]
set saving [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]
lappend text [format "leakage at the slow corner %.4g W before, %.4g W after, %.1f%% less" \
  $leakage_before $leakage_after $saving]
lappend text "runtime [expr {[clock seconds] - $start}] s"
foreach {name misses} [list incremental $guard_misses_after "cleared timer" $guard_misses_clean] {
  dict for {endpoint entry} $misses {
    lappend failures "$endpoint below its guard floor at [format %.1f [lindex $entry 0]] ps ($name)"
  }
}
if {!$limits_after || !$limits_clean} {
  lappend failures "a pin is over 95% of its slew or capacitance limit"
}
if {[llength $failures]} {
  lappend text "" FAILED {*}$failures
}
set report [open $reports/vt_recover.txt w]
puts $report [join $text \n]
close $report
puts [join $text \n]
if {[llength $failures]} {
  error "VT: [llength $failures] checks failed, see $reports/vt_recover.txt"
}

# DATABASE
foreach cell $swapped {
  lassign $cell inst lvt rvt
  set copy [$output_block findInst [$inst getName]]
  set master [$output_db findMaster [$rvt getName]]
  if {$copy eq "NULL" || $master eq "NULL" || [[$copy getMaster] getName] ne [$lvt getName]} {
    error "VT: [$inst getName] does not match in the database copy"
  }
  $copy swapMaster $master
}
foreach cell $repaired {
  lassign $cell name from to
  set copy [$output_block findInst $name]
  set master [$output_db findMaster $to]
  if {$copy eq "NULL" || $master eq "NULL" || [[$copy getMaster] getName] ne $from} {
    error "VT: $name does not match in the database copy for the repair"
  }
  $copy swapMaster $master
}
odb::write_db $output_db $::env(BUILD_DIR)/5_3_eco.odb
