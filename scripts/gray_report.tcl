source [file join [file dirname [info script]] report_open.tcl]
sta::worst_slack_cmd max

# BUS BITS
# The first synchronizer flops are found by name and each source flop as the start of the
# path from the other clock, because synthesis names the write pointer's flops after the
# synchronizer's input. The paths from the synchronizer's own domain are its reset.
set width 7  ;# pointer of the 64-word buffer with its wrap bit
set buses {}
foreach lane {0 1 2 3} {
  lappend buses $lane write lane_clk$lane core_clk "g_lane?$lane?.u_elastic_buffer.u_write_gray_sync.stage1*"
  lappend buses $lane read core_clk lane_clk$lane "g_lane?$lane?.u_lane_ingress.u_read_gray_sync.stage1*"
}

set rows {}
set bits {}
foreach {lane bus launch_clock capture_clock pattern} $buses {
  set flops [get_cells $pattern]
  if {[llength $flops] != $width} {
    error "gray_report: lane $lane $bus pointer has [llength $flops] synchronizer flops, not $width"
  }
  set delays {}
  set offsets {}
  foreach flop $flops {
    set data_pin [get_pins [get_full_name $flop]/D]
    set path [find_timing_paths -from [get_clocks $launch_clock] -to $data_pin -path_delay max]
    if {[llength $path] != 1} {
      error "gray_report: no single path from $launch_clock to [get_full_name $data_pin]"
    }
    set source [get_cells -of_objects [get_property $path startpoint]]
    set source_clock_pin [get_pins -of_objects $source -filter "is_register_clock==1"]
    set capture_clock_pin [get_pins -of_objects $flop -filter "is_register_clock==1"]
    set launch [dict get [clock_arrivals $source_clock_pin] $launch_clock]
    set capture [dict get [clock_arrivals $capture_clock_pin] $capture_clock]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set delay [expr {$arrival - $launch}]
    set offset [expr {$arrival - $capture}]
    lappend delays $delay
    lappend offsets $offset
    regexp {stage1\[(\d+)\]} [get_full_name $flop] -> bit
    lappend bits [list $lane $bus $bit [get_full_name $source] $launch $delay $capture $offset]
  }
  set skew [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
  lappend rows [list $lane $bus "$launch_clock > $capture_clock" [tcl::mathfunc::max {*}$delays] $skew]
}

# REPORT
set delay_limit $::env(GRAY_DELAY_LIMIT_PS)
set skew_limit $::env(GRAY_SKEW_LIMIT_PS)
set report [open $::env(REPORT_FILE) w]
puts $report "Gray pointer buses at $::env(REPORT_CORNER), $::env(REPORT_DB)"
puts $report "Parasitics: $parasitics"
puts $report "Delay: late arrival at the first synchronizer flop's D pin less the late clock arrival at the"
puts $report "source flop's clock pin, worst of rise and fall, in ps. Clock-to-output is included."
puts $report "Skew: spread over the bus of the D arrival less the clock arrival at the synchronizer flop."
puts $report "Limits: delay $delay_limit, skew $skew_limit"
puts $report ""
puts $report [format "%-4s %-5s %-22s %8s %8s  %s" lane bus clocks delay skew result]

set failures 0
foreach row $rows {
  lassign $row lane bus clocks delay skew
  set result pass
  if {$delay > $delay_limit || $skew > $skew_limit} {
    set result FAIL
    incr failures
  }
  puts $report [format "%-4s %-5s %-22s %8.1f %8.1f  %s" $lane $bus $clocks $delay $skew $result]
}

puts $report ""
puts $report [format "%-4s %-5s %3s %8s %8s %8s %8s  %s" lane bus bit launch delay capture offset "source flop"]
foreach entry $bits {
  lassign $entry lane bus bit source launch delay capture offset
  puts $report [format "%-4s %-5s %3s %8.1f %8.1f %8.1f %8.1f  %s" $lane $bus $bit $launch $delay $capture $offset \
    $source]
}
close $report

puts [exec cat $::env(REPORT_FILE)]
if {$failures} {
  puts "gray_report: $failures buses over their limits at $::env(REPORT_CORNER)"
  exit 1
}
