# Worst and total slack of each clock's path group and of all groups together, in ps.
proc write_slack_report {file_name} {
  set summary [open $file_name w]
  puts $summary [format "%-10s %10s %10s %10s %10s %10s %10s" clock "setup wns" "setup tns" violators \
    "hold wns" "hold tns" violators]
  # The last row covers every path group, the bounds on crossings and ports included.
  foreach name [concat [lmap clock [all_clocks] {get_name $clock}] all] {
    set group [expr {$name eq "all" ? {} : [list -path_group $name]}]
    set row [list $name]
    foreach delay {max min} {
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths {*}$group -path_delay $delay \
        -group_path_count 1] {get_property $path slack}]]
      set total 0.0
      set violators 0
      foreach path [find_timing_paths {*}$group -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr violators
      }
      lappend row $worst $total $violators
    }
    puts $summary [format "%-10s %10.1f %10.1f %10d %10.1f %10.1f %10d" {*}$row]
  }
  close $summary
}

# The worst path of each kind in full, then the worst endpoints.
proc write_path_report {file_name} {
  file delete $file_name
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $file_name
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
      >> $file_name
  }
}

# Placed standard cells, no taps or fill.
proc placed_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
    }
  }
  return $cells
}
