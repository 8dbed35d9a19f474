foreach name {POWER_CORNER POWER_DB POWER_LIBS POWER_PORTS POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL $name is not set"; exit 1 }
}
set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
set scale [expr {[info exists ::env(POWER_ACTIVITY_SCALE)] ? $::env(POWER_ACTIVITY_SCALE) : 1.0}]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set problems {}
foreach file [concat $::env(POWER_DB) $::env(POWER_LIBS) $::env(POWER_PORTS) $::env(POWER_ACTIVITY) $spef] {
    if {![file readable $file]} { puts "FAIL missing input $file"; exit 1 }
}
file mkdir $out

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# The SPEF names its divider, and the path divider goes back to / for the Tcl names.
if {$spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
set scene [sta::cmd_scene]

# ACTIVITY
# Each line of the workload file holds one pin or port as inst.pin, Tcl-quoted, with its
# transition density in 1/s and its duty.
set activity [dict create]
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [subst -nocommands -novariables $name] [list [expr {$density * $scale}] $duty]
    }
}
close $stream
if {![dict size $activity]} { puts "FAIL no activity read from $::env(POWER_ACTIVITY)"; exit 1 }

proc key {object} { string map {\\ {} / .} [get_full_name $object] }
proc plain {name} { string map {\\ {}} $name }

set ports 0
foreach port [get_ports *] {
    if {[sta::port_direction $port] in {power ground}} continue
    if {![dict exists $activity [key $port]]} { lappend problems "port [key $port] has no activity"; continue }
    sta::set_power_input_port_activity $port {*}[dict get $activity [key $port]]
    incr ports
}

# CELLS
# Physical cells (fill, decap, tap) have no Liberty view and no signal pin, so they draw nothing.
set physical 0
set annotated 0
set instances {}
set db_of [dict create]
foreach db_inst [$block getInsts] {
    set name [$db_inst getName]
    set inst [sta::find_instance $name]
    set signals 0
    foreach iterm [$db_inst getITerms] { incr signals [expr {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"}] }
    if {[$inst liberty_cell] eq "NULL"} {
        if {$signals} { lappend problems "instance [plain $name] of [[$db_inst getMaster] getName] has no Liberty cell" }
        incr physical
        continue
    }
    lappend instances $name
    dict set db_of [get_full_name $inst] $db_inst
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {![dict exists $activity [key $pin]]} { lappend problems "pin [key $pin] has no activity"; continue }
        sta::set_power_pin_activity $pin {*}[dict get $activity [key $pin]]
        incr annotated
    }
    $iterator finish
}
puts "ACTIVITY $annotated pins and $ports ports annotated, scale $scale"

set kinds [dict create]
proc kind {db_inst} {
    global kinds
    set master [[$db_inst getMaster] getName]
    if {![dict exists $kinds $master]} {
        set cell [sta::find_liberty_cell $master]
        set kind other
        if {[[$db_inst getMaster] getType] eq "BLOCK"} {
            set kind macro
        } elseif {[string match ICG* $master]} {
            set kind gate
        } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set kind buffer
        } elseif {$cell ne "NULL"} {
            set iterator [$cell liberty_port_iterator]
            while {[$iterator has_next]} {
                if {[get_property [$iterator next] is_clock]} { set kind register }
            }
            $iterator finish
        }
        dict set kinds $master $kind
    }
    dict get $kinds $master
}

proc output_net {db_inst {pin ""}} {
    foreach iterm [$db_inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} { return [$iterm getNet] }
    }
    return NULL
}

# CLOCK NETWORK
# Buffers and inverters on a clock net belong to the tree, and a clock gate passes the clock on
# from CLK to GCLK. Any other cell ends the trace.
set group [dict create]
set sinks [dict create]
set queue {}
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend problems "clock port $clock is missing"; continue }
    lappend queue [$bterm getNet]
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set db_inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [kind $db_inst] {
            buffer { dict set group [$db_inst getName] clock_tree; lappend queue [output_net $db_inst] }
            gate {
                if {$pin eq "CLK"} { dict set group [$db_inst getName] clock_gate; lappend queue [output_net $db_inst GCLK] } else { dict incr sinks "gate $pin" }
            }
            default { dict incr sinks "[kind $db_inst] $pin" }
        }
    }
}
set queue [lsearch -all -inline -not $queue NULL]
puts "CLOCK NETS [dict size $seen] SINKS $sinks"

# GROUPS
set counts [dict create]
foreach name $instances {
    set db_inst [$block findInst $name]
    set kind [kind $db_inst]
    if {[dict exists $group $name]} {
        if {[string match hold* $name]} { dict incr counts "hold named in clock tree" }
    } elseif {$kind eq "macro"} {
        dict set group $name macro
    } elseif {$kind eq "gate"} {
        dict set group $name clock_gate
        dict incr counts "clock gates off the traced network"
    } elseif {[string match hold* $name]} {
        dict set group $name hold
    } elseif {$kind eq "register"} {
        dict set group $name register
    } else {
        dict set group $name other
    }
}
puts "GROUP NOTES $counts"

# POWER
set table [open $out/instances_$corner.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
foreach name $instances {
    set inst [sta::find_instance $name]
    puts $table [join [list [plain $name] [get_property $inst ref_name] [dict get $group $name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table

proc finish {} {
    global problems out corner
    set stream [open $out/problems_$corner.txt w]
    foreach problem $problems { puts $stream $problem }
    close $stream
    foreach problem [lrange $problems 0 19] { puts "FAIL $problem" }
    if {[llength $problems]} { puts "FAIL [llength $problems] problems in the $corner session"; exit 1 }
    puts "SESSION $corner PASS"
    exit 0
}
if {$corner ne "TT"} finish

proc activity_of {pin} {
    global activity
    if {[dict exists $activity [key $pin]]} { return [dict get $activity [key $pin]] }
    return {0 0}
}
proc pin_cap {pin} {
    global scene
    if {[$pin is_top_level_port]} { return 0 }
    set port [$pin liberty_port]
    if {$port eq "NULL"} { return 0 }
    $port capacitance $scene max
}
proc location {pin} {
    global block db_of
    if {[$pin is_top_level_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set db_inst [dict get $db_of [get_full_name [$pin instance]]]
    lrange [[$db_inst findITerm [get_name [$pin port]]] getAvgXY] 1 2
}
proc distance {from to} {
    global block
    set units [$block getDbUnitsPerMicron]
    lassign [location $from] x0 y0
    lassign [location $to] x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}
}
proc driver {net} {
    set iterator [$net pin_iterator]
    set found NULL
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} { set found $pin }
    }
    $iterator finish
    if {$found eq "NULL"} {
        foreach port [get_ports -quiet -of_objects $net] { if {[sta::port_direction $port] eq "input"} { set found [sta::find_pin [get_full_name $port]] } }
    }
    return $found
}
proc loads {net} {
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_load]} { lappend pins $pin }
    }
    $iterator finish
    return $pins
}

# SCAN CONNECTIONS
# Each SI pin is followed back through hold buffers to the flop or port that drives the chain.
set scan_nets [dict create]
set scan_holds [dict create]
set connections {}
foreach name $instances {
    set inst [sta::find_instance $name]
    if {[[$inst liberty_cell] find_liberty_port SI] eq "NULL"} continue
    set pin [$inst find_pin SI]
    set net [$pin net]
    if {$net eq "NULL"} { lappend problems "scan pin [key $pin] is unconnected"; continue }
    set length 0.0
    set holds {}
    set load $pin
    while {1} {
        dict set scan_nets [get_full_name $net] $net
        set source [driver $net]
        if {$source eq "NULL"} { lappend problems "net [get_full_name $net] at [key $pin] has no driver"; break }
        set length [expr {$length + [distance $source $load]}]
        if {[$source is_top_level_port]} break
        set source_inst [$source instance]
        if {![string match hold* [get_name $source_inst]]} break
        dict set scan_holds [get_full_name $source_inst] 1
        lappend holds [plain [get_full_name $source_inst]]
        set load [$source_inst find_pin A]
        set net [$load net]
    }
    if {$source eq "NULL"} continue
    lappend connections [list [key $pin] [plain [get_full_name [$pin net]]] [key $source] [llength $holds] \
        {*}[activity_of $pin] [pin_cap $pin] $length]
}

set stream [open $out/scan_connections.tsv w]
puts $stream "si_pin\tnet\tsource\thold_buffers\tdensity_per_s\tduty\tsi_pin_cap_f\tmanhattan_um"
foreach connection $connections { puts $stream [join $connection \t] }
close $stream

# Where a net also feeds functional pins, the scan connection takes its scan pins and the share
# of the wire that the scan loads' Manhattan distances from the driver make of all loads' distances.
set stream [open $out/scan_nets.tsv w]
puts $stream "net\tdriver\tdensity_per_s\twire_cap_f\tpin_cap_f\tscan_loads\tother_loads\tscan_cap_f"
dict for {net_name net} $scan_nets {
    set source [driver $net]
    set wire [$net wire_capacitance $scene max]
    set scan_pins 0.0
    set all_pins 0.0
    set scan_distance 0.0
    set all_distance 0.0
    set scan_loads 0
    set other_loads 0
    foreach load [loads $net] {
        set cap [pin_cap $load]
        set reach [distance $source $load]
        set all_pins [expr {$all_pins + $cap}]
        set all_distance [expr {$all_distance + $reach}]
        set port [get_name [$load port]]
        if {$port eq "SI" || ($port eq "A" && [dict exists $scan_holds [get_full_name [$load instance]]])} {
            incr scan_loads
            set scan_pins [expr {$scan_pins + $cap}]
            set scan_distance [expr {$scan_distance + $reach}]
        } else {
            incr other_loads
        }
    }
    if {!$other_loads} {
        set scan_cap [expr {$wire + $all_pins}]
    } elseif {$all_distance > 0} {
        set scan_cap [expr {$scan_pins + $wire * $scan_distance / $all_distance}]
    } else {
        set scan_cap [expr {$scan_pins + $wire * $scan_loads / double($scan_loads + $other_loads)}]
    }
    puts $stream [join [list [plain $net_name] [key $source] [lindex [activity_of $source] 0] $wire $all_pins $scan_loads $other_loads $scan_cap] \t]
}
close $stream

set stream [open $out/scan_holds.txt w]
foreach name [dict keys $scan_holds] { puts $stream [plain $name] }
close $stream

# CLOCK GATES
# Registers below a gate are counted through buffers and further gates down to the clock pins.
set stream [open $out/clock_gates.tsv w]
puts $stream "gate\tcell\tena_density_per_s\tena_duty\tclk_density_per_s\tgclk_density_per_s\tregisters\tmacros\tgates_below"
foreach name $instances {
    set db_inst [$block findInst $name]
    if {[kind $db_inst] ne "gate"} continue
    set inst [sta::find_instance $name]
    set below [dict create register 0 macro 0 gate 0]
    set queue [list [output_net $db_inst GCLK]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            switch [kind $load] {
                buffer { lappend queue [output_net $load] }
                gate { if {[[$iterm getMTerm] getName] eq "CLK"} { dict incr below gate; lappend queue [output_net $load GCLK] } }
                register { dict incr below register }
                macro { dict incr below macro }
            }
        }
    }
    puts $stream [join [list [plain $name] [[$db_inst getMaster] getName] {*}[activity_of [$inst find_pin ENA]] \
        [lindex [activity_of [$inst find_pin CLK]] 0] [lindex [activity_of [$inst find_pin GCLK]] 0] \
        [dict get $below register] [dict get $below macro] [dict get $below gate]] \t]
}
close $stream

# REGISTER CLOCK PINS
# A second evaluation stops every pin of the registers and memories except the clock, keeping
# each pin's duty, so what internal power remains in a register comes from its clock pin.
set stopped 0
foreach name $instances {
    set group_name [dict get $group $name]
    if {$group_name ni {register macro}} continue
    set inst [sta::find_instance $name]
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property [$pin liberty_port] is_clock]} continue
        sta::set_power_pin_activity $pin 0 [lindex [activity_of $pin] 1]
        incr stopped
    }
    $iterator finish
}
puts "STOPPED $stopped register and memory pins"
set table [open $out/clock_pins_$corner.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
foreach name $instances {
    if {[dict get $group $name] ni {register macro}} continue
    set inst [sta::find_instance $name]
    puts $table [join [list [plain $name] [get_property $inst ref_name] [dict get $group $name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table

finish
