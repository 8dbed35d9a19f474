# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# LANE CLOCKS
# 781.25 MHz plus 200 ppm, the fastest a lane CDR may run
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 1279.7 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks lane_clk*]
set_clock_uncertainty -hold 8 [get_clocks lane_clk*]

# AHB CLOCK
create_clock -name hclk -period 4000 [get_ports hclk]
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
# Functional mode: scan shift is off, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: with scan_en low no flop takes SI, so the scan inputs are held at 0 like
# scan_en itself.
set_case_analysis 0 [get_ports scan_in*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# GRANTS, DECODER STREAM AND TAP SET
set core [at_mean_arrival core_clk]
set grants [get_ports {grant_frame grant_valid grant_onu* grant_tag* grant_start* grant_length* grant_train}]
set_input_delay {*}$core -max 550 $grants
set_input_delay {*}$core -min 0 $grants

set stream_inputs [get_ports {dec_valid dec_data* dec_tag* dec_last tap_ready}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs

set core_outputs [get_ports {eq_valid eq_marker eq_data* tap_valid tap_onu* tap_data* dec_ready}]
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AFE LANES
# The PHY launches with the recovered clock at the boundary, so lane inputs count from the clock pin.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data$lane* lane_marker$lane"]
  set_input_delay -clock lane_clk$lane -max 510 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 90 $lane_inputs
}

# AHB-LITE
set host [at_mean_arrival hclk]
set host_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$host -max 2000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs

set host_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$host -max 2000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# SCAN PORTS
# The scan outputs are read only in shift mode, so in functional mode the last flop of each
# chain gets no port budget, only a bound of one core period to its pin.
set_max_delay 1000 -to [get_ports scan_out*]

# CLOCK CROSSINGS
foreach lane {0 1 2 3} {
  # Gray write pointer and overflow toggle into the core synchronizers. The bound keeps every bit
  # within 800 ps of its first synchronizer flop, and the two-flop synchronizer absorbs the rest.
  set_max_delay -ignore_clock_latency 800 -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]

  # Gray read pointer into the lane synchronizers, bounded as above
  set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# AHB request, address and write data into the core. The data is held from the request until the
# acknowledge returns, and the bound keeps it ahead of the synchronized request.
set_max_delay -ignore_clock_latency 800 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Acknowledge and read data back to the AHB side, held and bounded in the same way
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ASYNCHRONOUS RESETS
set reset_pins [get_ports {core_rst_n lane_rst_n* hresetn}]
# The reset pins assert at any time and reach only the reset synchronizers in functional mode.
# The bound keeps each synchronizer's first stage close to its pin.
set_max_delay -ignore_clock_latency 800 -from $reset_pins
set_false_path -hold -from $reset_pins
