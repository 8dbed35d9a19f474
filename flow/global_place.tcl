set input 3_1_scan
source $::env(FLOW_DIR)/open.tcl
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set timing_driven [expr {$::env(TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(BUILD_DIR)/3_2_global.odb
