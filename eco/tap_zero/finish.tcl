set eco $::env(ECO_DIR)

# SPLICED DESIGN
# Release 1.0's wires and the scratch route's, in one DEF (splice.py).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $eco/3_spliced.def
set block [ord::get_db_block]

# FILL AND SUPPLIES
# A database read from DEF has no global connection rules, so they are set again as in the
# power grid stage.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DATABASE, DEF AND NETLIST
write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v
