set reports $::env(BUILD_DIR)/reports
check_setup -unconstrained_endpoints -no_clock -loops

# SLACK BY CLOCK
set summary [open $reports/place_slack.txt w]
puts $summary [format "%-10s %10s %12s %10s %10s" clock "wns (ps)" "tns (ps)" violators "hold (ps)"]
# Each search frees the paths of the one before, so slack is read at once.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [get_property [find_timing_paths -path_group $name -path_delay max -group_path_count 1] slack]
  set hold [get_property [find_timing_paths -path_group $name -path_delay min -group_path_count 1] slack]
  set total 0.0
  set violators 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr violators
  }
  puts $summary [format "%-10s %10.1f %12.1f %10d %10.1f" $name $worst $total $violators $hold]
}
close $summary

# WORST PATHS
set paths $reports/place_paths.txt
file delete $paths
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $paths
}
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 >> $paths

# AREA AND CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set area [open $reports/place_area.txt w]
puts $area [format "core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]
puts $area [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $area [format "placed cells %d (no taps), SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $area ""
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $area [format "%8d %s" $count $name]
}
close $area

puts [exec cat $reports/place_slack.txt]
puts [exec head -3 $reports/place_area.txt]
