set ::clock_tree_built 1
set input 5_1_grt
source $::env(FLOW_DIR)/open_corners.tcl
set reports $::env(BUILD_DIR)/reports

# DETAILED ROUTE
# Signals and clocks stay on M2 to M7. M8 and M9 hold only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $::env(BUILD_DIR)/5_2_route.odb
