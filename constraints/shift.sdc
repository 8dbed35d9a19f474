# SHIFT CLOCKS
# The tester shifts at 100 MHz on all six clock pins.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 10000 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks lane_clk*]
set_clock_uncertainty -hold 8 [get_clocks lane_clk*]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical Liberty view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# MODE
# Shift mode: every scan flop takes SI, every clock gate is open and the memories are disabled.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the reset pins act directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n grant_* dec_valid dec_data* dec_tag* dec_last tap_ready}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {eq_valid eq_marker eq_data* tap_valid tap_onu* tap_data* dec_ready}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# LANE PORTS
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_rst_n$lane lane_data$lane* lane_marker$lane"]
  set arrival [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$arrival -max 3000 $lane_inputs
  set_input_delay {*}$arrival -min 0 $lane_inputs
}

# AHB PORTS
set host [at_mean_arrival hclk]
set host_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$host -max 3000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs

set host_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$host -max 3000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# SCAN PORTS
# Chains 0 to 7 shift on core_clk, 8 to 11 on the lane clocks and 12 on hclk.
for {set chain 0} {$chain < 13} {incr chain} {
  if {$chain < 8} {
    set clock core_clk
  } elseif {$chain < 12} {
    set clock lane_clk[expr {$chain - 8}]
  } else {
    set clock hclk
  }
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK CROSSINGS
# Every chain stays in its own domain, so in shift the paths between domains carry nothing that is
# captured. They stay bounded by one shift period, which also covers a reset pin launched
# 3000 ps late into another domain through the bypassed synchronizers.
foreach lane {0 1 2 3} {
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# AHB handshake in both directions, bounded as above
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
