package require json

# START DATABASE
# Release 1.0's final database, opened with both corners by the flow's own script, and its
# extracted parasitics.
set ::clock_tree_built 1
set input final
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/slack_report.tcl
set block [ord::get_db_block]
set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Port paths at SS (setup) and FF (hold), in ps
proc port_slacks {ports} {
  set result {}
  foreach {corner delay} {slow max fast min} {
    set worst none
    foreach path [find_timing_paths -to $ports -path_delay $delay -scenes $corner -group_path_count 1] {
      set worst [get_property $path slack]
    }
    lappend result $worst
  }
  return $result
}
set tap_ports [get_ports {tap_data* tap_valid}]
set before [port_slacks $tap_ports]
puts "ECO: tap ports before, setup [lindex $before 0] ps at SS, hold [lindex $before 1] ps at FF"

# PORT CONES
# The patched synthesis gives each tap_data bit as the AND of its held register and tap_valid
# (cones.py). Release 1.0 drives each port through a buffer from a net that carries its
# register's value, so the AND goes between that net and the port buffer. The inverters and
# every register's own nets stay as they are.
set cones [json::json2dict [read [open $eco/cones.json]]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no driver"
}

# The register behind a net through buffers and inverters, and whether the net carries its
# value (true) or the inverse
proc register_behind {net} {
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
      if {[$driver getMTerm] ne "NULL" && [string match QN [[$driver getMTerm] getName]]} {
        set inverted [expr {!$inverted}]
      }
      return [list [$inst getName] [expr {!$inverted}]]
    }
    if {[string match {INV*} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match {BUF*} $master] && ![string match {HB*} $master]} {
      error "ECO: [$inst getName] ($master) lies between net [$net getName] and a register"
    }
    set net [[lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getNet]
  }
}

# The port buffer and the net into it
proc port_buffer {port} {
  set driver [driver_of [[$::block findBTerm $port] getNet]]
  set inst [$driver getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]]} {
    error "ECO: port $port is driven by [$inst getName], not by a port buffer"
  }
  return [list $inst [[$inst findITerm A] getNet]]
}

set and_master [[ord::get_db] findMaster $::env(ECO_AND_CELL)]
set new_insts {}
set renamed {}
set changed_nets {}
set and_pins {}
foreach bit [dict get $cones bits] {
  set port [dict get $bit port]
  lassign [port_buffer $port] buffer held_net
  set expected [dict get $bit held_register_release_1_0]
  lassign [register_behind $held_net] register true_value
  if {[string map {\\ {}} $register] ne $expected || !$true_value} {
    error "ECO: $port carries [expr {$true_value ? {} : {the inverse of }}]$register, not $expected"
  }
  set index [string range $port [string first \[ $port]+1 end-1]

  # The register takes its name in the patched synthesis, which the RTL comparison matches
  # registers by. Its place, master and nets stay as they are.
  set held_inst [$block findInst $register]
  $held_inst rename [string map {tap_data tap_data_held} $register]
  lappend renamed [$held_inst getName]

  set and [odb::dbInst_create $block $and_master eco_tap_zero_and_$index]
  set data_net [odb::dbNet_create $block eco_tap_zero_data_$index]
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $data_net
  [$and findITerm A] connect $held_net
  [$and findITerm Y] connect $data_net
  lassign [$buffer getLocation] x y
  $and setLocation $x $y
  $and setPlacementStatus PLACED
  lappend new_insts $and
  lappend changed_nets $held_net $data_net
  lappend and_pins [$and findITerm B]
}

# TAP_VALID TREE
# The value net into the tap_valid port buffer runs to the east edge, beside the tap_data ports.
# A root buffer there drives one leaf buffer for each group of ECO_VALID_LOADS AND inputs,
# grouped in order along the edge.
lassign [port_buffer tap_valid] valid_buffer valid_net
set valid_register [dict get [lindex [dict get $cones bits] 0] valid_register]
lassign [register_behind $valid_net] register true_value
if {[string map {\\ {}} $register] ne $valid_register || !$true_value} {
  error "ECO: tap_valid's port buffer is fed from $register, not from $valid_register"
}

set sorted_pins [lsort -command {apply {{a b} {
  expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
}}} $and_pins]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_VALID_ROOT_CELL)] eco_tap_zero_valid_root]
set root_net [odb::dbNet_create $block eco_tap_zero_valid]
[$root findITerm A] connect $valid_net
[$root findITerm Y] connect $root_net
lappend new_insts $root
lappend changed_nets $valid_net $root_net

set leaf_master [[ord::get_db] findMaster $::env(ECO_VALID_LEAF_CELL)]
set loads $::env(ECO_VALID_LOADS)
set groups [expr {([llength $sorted_pins] + $loads - 1) / $loads}]
set leaf_ys {}
for {set group 0} {$group < $groups} {incr group} {
  set pins [lrange $sorted_pins [expr {$group * $loads}] [expr {($group + 1) * $loads - 1}]]
  set leaf [odb::dbInst_create $block $leaf_master eco_tap_zero_valid_leaf_$group]
  set leaf_net [odb::dbNet_create $block eco_tap_zero_valid_$group]
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm Y] connect $leaf_net
  set xs {}
  set ys {}
  foreach pin $pins {
    $pin connect $leaf_net
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathfunc::min {*}$xs])}]
  set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend leaf_ys $y
  lappend new_insts $leaf
  lappend changed_nets $leaf_net
}
lassign [$valid_buffer getLocation] x y
set y [expr {int(([tcl::mathfunc::min {*}$leaf_ys] + [tcl::mathfunc::max {*}$leaf_ys] + $y) / 3)}]
$root setLocation $x $y
$root setPlacementStatus PLACED
puts "ECO: [llength $and_pins] AND gates, one root and $groups leaf buffers on tap_valid"

# PLACEMENT
# Fill is removed and every start cell is locked until the new cells are sized, so that only
# the new cells are legalized. They go to the free sites nearest their loads.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set starts {}
foreach inst $new_insts {
  dict set starts [$inst getName] [$inst getLocation]
}
detailed_placement
set displacement 0
foreach inst $new_insts {
  lassign [dict get $starts [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "ECO: new cells moved at most %.2f um by legalization" \
  [expr {$displacement / double([$block getDbUnitsPerMicron])}]]

# NEW NETS
# The changed nets lose their wires, and the timer estimates them from placement.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
estimate_parasitics -placement
set after [port_slacks $tap_ports]
puts "ECO: tap ports after placement, setup [lindex $after 0] ps at SS, hold [lindex $after 1] ps at FF"

# ELECTRICAL LIMITS ON THE NEW NETS
# A new cell that misses a slew or capacitance limit takes the next size of its kind. A start
# cell is never sized, so a miss at one stops the stage.
set sizes [dict create]
foreach list [list $::env(ECO_AND_SIZES) $::env(ECO_BUFFER_SIZES)] {
  foreach smaller [lrange $list 0 end-1] larger [lrange $list 1 end] {
    dict set sizes $smaller $larger
  }
}
set new_names [lmap inst $new_insts {$inst getName}]
set changed_pins {}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    lappend changed_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
for {set round 0} {$round < 4} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set misses {}
  foreach line [split $report \n] {
    set pin [lindex $line 0]
    if {[lsearch -exact $changed_pins $pin] >= 0} {
      lappend misses $pin
    }
  }
  if {$misses eq {}} break
  foreach pin [lsort -unique $misses] {
    set inst [$block findInst [file dirname $pin]]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $new_names [$inst getName]] < 0 || ![dict exists $sizes $master]} {
      error "ECO: $pin misses a slew or capacitance limit, and [$inst getName] may not be sized"
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
    puts "ECO: [$inst getName] sized from $master to [dict get $sizes $master]"
  }
  detailed_placement
  estimate_parasitics -placement
}
if {$misses ne {}} {
  error "ECO: the new nets still miss slew or capacitance limits at [lsort -unique $misses]"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [port_slacks $tap_ports]
puts "ECO: tap ports after sizing, setup [lindex $after 0] ps at SS, hold [lindex $after 1] ps at FF"
if {[lindex $after 0] < 0 || [lindex $after 1] < 0} {
  error "ECO: the tap ports miss their budget after placement"
}

# OUTPUTS
set names [open $eco/changed_nets.txt w]
foreach net $changed_nets {
  puts $names [$net getName]
}
close $names
write_db $eco/1_edit.odb
write_def $eco/1_edit.def
set summary [open $reports/edit.txt w]
puts $summary "tap ports before: setup [lindex $before 0] ps (SS), hold [lindex $before 1] ps (FF)"
puts $summary "tap ports after placement (estimated): setup [lindex $after 0] ps (SS), hold [lindex $after 1] ps (FF)"
puts $summary "cells added [llength $new_insts], registers renamed [llength $renamed], nets changed [llength $changed_nets]"
close $summary
puts [exec cat $reports/edit.txt]
