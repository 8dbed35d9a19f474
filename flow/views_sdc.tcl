# CONSTRAINTS BY MODE
# The port budgets count from the routed tree's mean arrival, so the written SDC carries the
# resolved delays and needs none of the procedures that the sources call. VIEWS_SDC is the
# mode's own constraints file.
source flow/views_open.tcl
write_sdc -no_timestamp -digits 3 $::env(VIEWS_DIR)/$::env(TOP)_$::env(VIEWS_MODE).sdc
