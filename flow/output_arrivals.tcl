# OUTPUT ARRIVALS OF ONE CORNER
# write_timing_model gives each output one clock-to-output arc, from the latest path. Where a
# port has a much earlier path too, a top level that reads hold from the Liberty model sees
# the port change later than it does. This report gives, for every output port clocked by a
# clock of the block, the earliest and the latest arrival at the port from the clock port's
# edge, with the output load of the constraints, so that the hand-off carries both. Outputs
# without an output delay in func mode (scan_out) are reported too, as the model has arcs for
# them. scripts/twin_liberty.py builds the early and late twins of the model from this report.
#
# Written in a session of its own for each corner, from the same database, parasitics and
# constraints as the Liberty model of that corner (flow/views.mk).
source flow/views_open.tcl

# The arrival of the last point of the worst path to PORT, in ps from the launching clock edge
# at the clock port. A port with no clocked path gives an empty result.
proc port_arrival {port delay} {
  set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unconstrained]
  if {[llength $paths] != 1} {
    return {}
  }
  set path [lindex $paths 0]
  set clock [get_property $path startpoint_clock]
  if {$clock eq ""} {
    return {}
  }
  set points [get_property $path points]
  # Every clock of the constraints rises at 0 (no -waveform), so the arrival is the time
  # from the launching edge at the clock port, clock tree included.
  return [list [get_full_name $clock] [get_property [lindex $points end] arrival]]
}

set report [open $::env(OUTPUT_ARRIVALS) w]
puts $report "# Output arrivals at [string toupper $::env(VIEWS_CORNER)], ps from the launching edge at the clock port"
puts $report "# port clock earliest latest latest-minus-earliest"
set unclocked {}
set names {}
foreach port [all_outputs] {
  lappend names [get_full_name $port]
}
foreach port [lsort -dictionary $names] {
  set early [port_arrival [get_ports $port] min]
  set late [port_arrival [get_ports $port] max]
  if {$early eq {} || $late eq {}} {
    lappend unclocked $port
    continue
  }
  if {[lindex $early 0] ne [lindex $late 0]} {
    error "output_arrivals: $port launches from [lindex $early 0] early and [lindex $late 0] late"
  }
  set e [lindex $early 1]
  set l [lindex $late 1]
  puts $report [format "%s %s %.1f %.1f %.1f" $port [lindex $early 0] $e $l [expr {$l - $e}]]
}
puts $report "# outputs without a clocked path: [llength $unclocked] ([join $unclocked { }])"
close $report
