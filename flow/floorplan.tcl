# LIBRARIES AND NETLIST
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
check_setup -unconstrained_endpoints -no_clock -loops

# CORE SIZE
# Cells of the netlist plus macros at the target utilization, 1.4 times wider than tall. The
# width snaps to 0.432 um (site and M5 pitch) and the height to 2.16 um (eight rows and M4 pitch).
# A later release that must keep release 1.0's outline names its core's width and height in
# CORE_SIZE_UM instead (flow/recovery.mk).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne ""} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
  puts [format "floorplan: core size fixed, utilization %.1f%%" \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
} else {
  set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / 0.432) * 0.432}]
  set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind, so every load gets its own before placement.
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  lassign $tie cell pin
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

write_db $::env(BUILD_DIR)/2_1_init.odb
