# dfe_lane scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift is held here. test_mode moves both clock muxes to scan_clk and
# scan_en puts every scan flop on its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Every other port is timed on scan_clk too, so that no path in this mode
# is left without a bound, with 40% of the period each way. The converter
# inputs reach falling-edge flops, which leave them 1 ns at this budget.
# The functional clock ports carry no clock here and get none.
set shift_inputs [get_ports {rst_core_n lane_enable lane_bandwidth[*] lane_bitmap[*] lane_boundary adc_rst_n adc_valid adc_data[*] scan_in[*]}]
set shift_side [at_mean_arrival scan_clk]
set_input_delay {*}$shift_side -max 4000 $shift_inputs
set_input_delay {*}$shift_side -min 0 $shift_inputs
set_output_delay {*}$shift_side -max 4000 [all_outputs]
set_output_delay {*}$shift_side -min 0 [all_outputs]
