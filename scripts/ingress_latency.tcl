source [file join [file dirname [info script]] report_open.tcl]

# LANE CLOCK AT THE INPUT REGISTER
# The input register is every register that a lane's data and marker pins reach.
set lanes {0 1 2 3}
foreach lane $lanes {
  set ports [get_ports "lane_data$lane* lane_marker$lane"]
  set times {}
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set register [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock==1"]
    lappend times [dict get [clock_arrivals $clock_pin] lane_clk$lane]
  }
  if {![llength $times]} {
    error "ingress_latency: lane $lane pins reach no register"
  }
  dict set lane_insertion $lane [tcl::mathfunc::max {*}$times]
}

# CORE CLOCK AT THE SYNCHRONIZER
# The earliest first flop of the write pointer's synchronizer gives the longest wait for the
# east port register.
foreach lane $lanes {
  set flops [get_cells "g_lane?$lane?.u_elastic_buffer.u_write_gray_sync.stage1*"]
  if {![llength $flops]} {
    error "ingress_latency: lane $lane has no write pointer synchronizer"
  }
  set times {}
  foreach flop $flops {
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock==1"]
    lappend times [dict get [clock_arrivals $clock_pin] core_clk]
  }
  dict set sync_insertion $lane [tcl::mathfunc::min {*}$times]
}

# EAST PORT REGISTER AND OUTPUT PATH
# The latest arrival at an eq_* pin is split into the clock insertion at its register and the
# path from that register's clock pin to the pin.
set latest ""
foreach path [find_timing_paths -to [get_ports eq_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set east_register [get_cells -of_objects [get_property $path startpoint]]
    set east_pin [get_full_name [get_property $path endpoint]]
  }
}
if {$latest eq ""} {
  error "ingress_latency: no path reaches the eq_* pins"
}
set clock_pin [get_pins -of_objects $east_register -filter "is_register_clock==1"]
set east_insertion [dict get [clock_arrivals $clock_pin] core_clk]
set output_path [expr {$latest - $east_insertion}]

# BUDGET
# Stages in lane and core periods as the RTL has them, and the Gray bus at its limit
set steps {
  "lane clock insertion at the input register"
  "input register, next lane edge"
  "register file write and Gray write pointer, next lane edge"
  "Gray bus to the first synchronizer flop, at its limit"
  "wait for the capturing core edge, at most"
  "second synchronizer stage"
  "all-lanes-ready decision and read-pointer advance"
  "register file read into the read register"
  "aligned output register"
  "crossing register"
  "east port register"
  "core clock insertion, east port register less synchronizer"
  "east port register clock pin to the eq_* pin"
}
set core_period [get_property [get_clocks core_clk] period]
set gray_bus $::env(GRAY_DELAY_LIMIT_PS)
foreach lane $lanes {
  set lane_period [get_property [get_clocks lane_clk$lane] period]
  set times [list [dict get $lane_insertion $lane] $lane_period $lane_period $gray_bus]
  lappend times {*}[lrepeat 7 $core_period]
  lappend times [expr {$east_insertion - [dict get $sync_insertion $lane]}] $output_path
  dict set columns $lane [lmap time $times {expr {$time / 1000.0}}]
}

set limit $::env(INGRESS_LIMIT_NS)
set report [open $::env(REPORT_FILE) w]
puts $report "Ingress latency at $::env(REPORT_CORNER), $::env(REPORT_DB)"
puts $report "Parasitics: $parasitics"
puts $report "From the lane_clk edge at the pin that launches the last lane's word to its arrival at the eq_* pins,"
puts $report "in ns. Clock insertion is the late rising arrival. Limit: $limit"
puts $report ""
puts $report [format "%-62s %7s %7s %7s %7s" step {*}[lmap lane $lanes {string cat lane $lane}]]
set index 0
foreach step $steps {
  puts $report [format "%-62s %7.3f %7.3f %7.3f %7.3f" $step {*}[lmap lane $lanes {lindex [dict get $columns $lane] $index}]]
  incr index
}
set totals [lmap lane $lanes {tcl::mathop::+ {*}[dict get $columns $lane]}]
set result pass
if {[tcl::mathfunc::max {*}$totals] > $limit} {
  set result FAIL
}
puts $report [format "%-62s %7.3f %7.3f %7.3f %7.3f  %s" total {*}$totals $result]
puts $report ""
puts $report "Latest output pin $east_pin, launched by [get_full_name $east_register]"
close $report

puts [exec cat $::env(REPORT_FILE)]
if {$result eq "FAIL"} {
  puts "ingress_latency: over $limit ns at $::env(REPORT_CORNER)"
  exit 1
}
