source flow/views_open.tcl

# SLACK AT THIS CORNER
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set top $::env(TOP)
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# CORNER-FREE VIEWS
# These come from the slow session, whose constraints are the sign-off ones.
if {$corner eq "ss"} {
  write_sdc -no_timestamp -digits 3 $views/$top.sdc
  # Taps, fill and decap have no function and stay out of the logic netlist. The netlist with
  # supply pins keeps every cell for LVS.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_pg.v
  # Every layer that the block uses is obstructed over the whole block, so the top level
  # reaches only the pins and never routes through the block's channels.
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
