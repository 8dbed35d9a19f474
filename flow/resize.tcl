set input 3_3_chains
source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -placement

# SCAN CONTROLS
# The functional SDC holds scan_en and scan_in by case analysis, and the resizer leaves constant
# nets alone. They are freed for this step, so that they get port buffers and buffer trees like
# any other input. Without that, scan_en drives every SE pin from one port buffer. test_mode stays
# held, because freeing it would time the reset pins into every register.
unset_case_analysis [get_ports {scan_en scan_in*}]

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_design

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired here. Hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
report_worst_slack -max -digits 1

write_db $::env(BUILD_DIR)/3_4_resized.odb
