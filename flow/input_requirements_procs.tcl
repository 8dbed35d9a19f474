# INPUT REQUIREMENTS OF ONE CORNER
# The window in which each clocked input may change, read from whatever design is loaded: the
# block's routed database (flow/input_requirements.tcl), or a top level that holds the block's
# Liberty model (scripts/check_input_views.py). Both sessions apply the same clocks,
# uncertainties, derates and driving cell, so that the two reports compare the block's own
# timing with the model's setup and hold arcs.
#
# For each input port with a clocked path, and for a rising and a falling change at the port:
# - latest: the latest arrival at the port that still meets setup, in ps from the launching
#   clock edge at the clock port: the port's late arrival (its input delay) plus the port's
#   worst setup slack;
# - earliest: the earliest arrival at the port that still meets hold: the port's early
#   arrival minus its worst hold slack.
# The requirement is thus the same whatever input delay the constraints give. Both come from
# one timing update (the port's arrivals and its slack), not a path search for each port. The
# driving cell's delay lies after the port in both sessions. One line a port and edge:
#   port clock edge latest earliest

# {clock arrival-in-ps} of the port's late (max) or early (min) arrival for one edge, or {}
# where no clock's arrival reaches the port (no input delay, or a constant).
proc input_port_arrival {port edge side} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
  }
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    # A tag reads: index, corner, edge and check, clock, clock edge, ...
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] || $clock ni $clocks} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$found eq {}} {
      set found [list $clock $arrival]
    } elseif {[lindex $found 0] ne $clock} {
      $paths finish
      error "input_requirements: [get_full_name $port] is launched by [lindex $found 0] and $clock"
    } else {
      set found [list $clock [tcl::mathfunc::$side [lindex $found 1] $arrival]]
    }
  }
  $paths finish
  return $found
}

# Whether the port drives anything: OpenSTA gives a dangling input (htrans[0], which the
# block does not read) slacks from its input delay alone.
proc input_port_has_load {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

# Writes the report for PORTS (names) to FILE, and returns the names that drive nothing or
# have no clocked setup and hold check.
proc write_input_requirements {file title ports} {
  report_worst_slack -max
  set report [open $file w]
  puts $report "# $title"
  puts $report "# port clock edge latest earliest (ps from the launching edge at the clock port)"
  set unclocked {}
  set unloaded {}
  foreach name [lsort -dictionary $ports] {
    set port [get_ports $name]
    set lines {}
    if {![input_port_has_load $port]} {
      lappend unloaded $name
      continue
    }
    foreach edge {rise fall} {
      set late [input_port_arrival $port $edge max]
      set early [input_port_arrival $port $edge min]
      set late_slack [get_property $port slack_max_$edge]
      set early_slack [get_property $port slack_min_$edge]
      if {$late eq {} || $early eq {} || ![string is double -strict $late_slack]
          || ![string is double -strict $early_slack] || abs($late_slack) > 1e6 || abs($early_slack) > 1e6} {
        set lines {}
        break
      }
      if {[lindex $late 0] ne [lindex $early 0]} {
        error "input_requirements: $name is launched by [lindex $late 0] late and [lindex $early 0] early"
      }
      lappend lines [format "%s %s %s %.1f %.1f" $name [lindex $late 0] $edge \
        [expr {[lindex $late 1] + $late_slack}] [expr {[lindex $early 1] - $early_slack}]]
    }
    if {$lines eq {}} {
      lappend unclocked $name
      continue
    }
    foreach line $lines {
      puts $report $line
    }
  }
  puts $report "# inputs that drive nothing: [llength $unloaded] ([join $unloaded { }])"
  puts $report "# inputs without a clocked setup and hold check: [llength $unclocked] ([join $unclocked { }])"
  close $report
  return [concat $unloaded $unclocked]
}
