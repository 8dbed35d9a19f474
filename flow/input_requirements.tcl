# INPUT REQUIREMENTS OF ONE CORNER
# The latest and earliest arrival at each clocked input that the block's own timing allows
# (flow/input_requirements_procs.tcl), from the same database and parasitics as the Liberty
# model of that corner, in a session of its own. The constraints are the model's, with every
# input delay taken from the clock port's edge in place of the tree's mean arrival
# (flow/views.mk): the requirement is read from the slack, so the delay's value drops out,
# and no launching clock path shares the tree with the capturing one.
source flow/views_open.tcl
source flow/input_requirements_procs.tcl

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend names $name
  }
}
set unclocked [write_input_requirements $::env(INPUT_REQUIREMENTS) \
  "Input requirements at [string toupper $::env(VIEWS_CORNER)], the block's own timing" $names]
puts "input_requirements: [expr {[llength $names] - [llength $unclocked]}] clocked inputs, [llength $unclocked] without a clocked path"
