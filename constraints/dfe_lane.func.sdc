# dfe_lane functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.235 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# adc_clk
create_clock -name adc_clk -period 3125 [get_ports adc_clk]
set_clock_uncertainty -setup 93.75 [get_clocks adc_clk]
set_clock_uncertainty -hold 8 [get_clocks adc_clk]

# Test inputs are held inactive in this mode. test_mode selects the
# functional clocks at both clock muxes, and scan_en keeps the scan flops
# on their data inputs, so shift paths are timed only in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# converter interface, against the adc_clk pin
set converter_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay -clock adc_clk -max 1250 $converter_inputs
set_input_delay -clock adc_clk -min 150 $converter_inputs

# The converter reset is asynchronous and enters only through its
# synchronizers, so it is bounded like a crossing and has no hold check.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# lane configuration, output stream and scan ports, half a clk_core period each way
set core_inputs [get_ports {rst_core_n lane_enable lane_bandwidth[*] lane_bitmap[*] lane_boundary scan_in[*]}]
set core_outputs [get_ports {out_valid out_data[*] out_start out_beat out_overflow out_flush scan_out[*]}]
set core_side [at_mean_arrival clk_core]
set_input_delay {*}$core_side -max 470.588 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 470.588 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Clock domain crossings. The FIFO pointers cross in Gray code and every
# other crossing is a level held for many cycles, so each path is bounded
# to one clk_core period of data delay to keep the Gray bits within one
# sample of each other. Hold does not apply across asynchronous clocks.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]
