# Latest arrival of a clock's rising edge at a pin, by clock, in ps.
proc clock_arrivals {pin} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
      dict set arrivals $clock $time
    }
  }
  $paths finish
  return $arrivals
}

# Insertion delay and skew of each clock at SS, over register and macro clock pins. Clock gates
# are no sinks here, their registers are.
proc write_clock_report {file_name} {
  # The path iterators are empty until timing has been updated.
  sta::worst_slack_cmd max
  set sinks {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # Macros count as registers to the timer, so they are kept apart by their masters.
  set macro_masters [lmap inst $macros {[$inst getMaster] getName}]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $macro_masters} continue
    dict for {clock time} [clock_arrivals $pin] {
      dict lappend sinks $clock register $time
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict for {clock time} [clock_arrivals $pin] {
        dict lappend sinks $clock macro $time
      }
    }
  }

  set report [open $file_name w]
  puts $report [format "%-10s %-8s %6s %8s %8s %8s %8s" clock sinks count "min" "max" "mean" "skew"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} continue
    set all {}
    foreach kind {register macro all} {
      if {$kind eq "all"} {
        set times $all
      } else {
        set times {}
        foreach {found time} [dict get $sinks $name] {
          if {$found eq $kind} {
            lappend times $time
          }
        }
        lappend all {*}$times
      }
      if {![llength $times]} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $times] $low $high $mean \
        [expr {$high - $low}]]
    }
  }
  close $report
}
