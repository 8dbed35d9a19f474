read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# ROOT BUFFER
set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_core_root_*]
if {[llength $roots] != 1} {
  error "spoil_clock_root: [llength $roots] core_clk root buffers, not one"
}
set root [$block findInst [lindex $roots 0]]
set strong_master [$root getMaster]
set weak_master [[ord::get_db] findMaster $::env(CLOCK_SPOIL_CELL)]
if {$weak_master eq "NULL"} {
  error "spoil_clock_root: no cell $::env(CLOCK_SPOIL_CELL)"
}
if {[$weak_master getWidth] > [$strong_master getWidth]} {
  error "spoil_clock_root: $::env(CLOCK_SPOIL_CELL) is wider than [$strong_master getName]"
}

# RESIZE
# The weak cell keeps the origin and is narrower, so the rows stay legal and no net changes.
# Its pins move inside the old footprint, which the routed SPEF cannot see.
if {![$root swapMaster $weak_master]} {
  error "spoil_clock_root: [$root getName] cannot take $::env(CLOCK_SPOIL_CELL)"
}
puts "spoil_clock_root: [$root getName] resized from [$strong_master getName] to [$weak_master getName]"

check_placement
write_db $::env(SPOIL_DB)
