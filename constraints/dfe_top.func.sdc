# dfe_top functional mode (ps, fF)

set core_period 941.176
set cfg_period [expr {2 * $core_period}]
set adc_period 3125.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28.235 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_cfg and its forwarded copy
# The divider's clock gate passes every second clk_core pulse, so clk_cfg rises with
# clk_core edge 1, falls with edge 2 and rises again with edge 5. Only its rising edges
# clock registers, and paths to and from clk_core are ordinary single-cycle paths.
set cfg_gate_output [get_pins u_clk_div.u_clock_gate.u_icg/GCLK]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $cfg_gate_output
create_generated_clock -name clk_cfg_out -source $cfg_gate_output -edges {1 2 3} [get_ports clk_cfg_out]
set_clock_uncertainty -setup 56.471 [get_clocks {clk_cfg clk_cfg_out}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_cfg clk_cfg_out}]

# converter clocks
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name adc_clk$lane -period $adc_period [get_ports adc_clk$lane]
}
set_clock_uncertainty -setup 93.75 [get_clocks adc_clk*]
set_clock_uncertainty -hold 8.0 [get_clocks adc_clk*]

# mode
# Scan is off in this mode: the clock muxes pass the functional clocks and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside scan, so it reaches no register here.
set_case_analysis 0 [get_ports scan_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own arcs take 10%, and its setup
# and hold checks grow by 10%. The timer scales a setup check by the late
# factor and a hold check by the early one, so both are 1.10.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival clk_core]

# converter ports
# Data settles 1250 ps after the launching edge at the adc_clkN pin and holds until
# 150 ps after the next one.
for {set lane 0} {$lane < 8} {incr lane} {
    set converter_inputs [get_ports [list adc${lane}_valid adc${lane}_data*]]
    set_input_delay -clock adc_clk$lane -max 1250.0 $converter_inputs
    set_input_delay -clock adc_clk$lane -min 150.0 $converter_inputs
}

# link ports
set link_inputs [get_ports {link*_ready link*_boundary}]
set link_outputs [get_ports {link*_data* link*_valid link*_lane_mask* link*_time*}]
set_input_delay {*}$core_mean -max 375.0 $link_inputs
set_input_delay {*}$core_mean -min 0.0 $link_inputs
set_output_delay {*}$core_mean -max 425.0 $link_outputs
set_output_delay {*}$core_mean -min 0.0 $link_outputs

# AXI4-Lite, against clk_cfg_out at its pin
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock clk_cfg_out -max 940.0 $axi_inputs
set_input_delay -clock clk_cfg_out -min 0.0 $axi_inputs
set_output_delay -clock clk_cfg_out -max 940.0 $axi_outputs
set_output_delay -clock clk_cfg_out -min 0.0 $axi_outputs

# forwarded clock
# clk_cfg_out is the clock itself, balanced by hand against the register block. A zero
# delay against clk_cfg marks the port as constrained and times nothing else.
set_output_delay -clock clk_cfg 0.0 [get_ports clk_cfg_out]

# scan ports
# In this mode the chains only carry functional data, so they get the same 40% budget
# as in shift mode, against clk_core.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_mean -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_mean -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_mean -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_mean -min 0.0 [get_ports scan_out*]

# asynchronous inputs
# tsf_tick and the resets are asynchronous and enter only through synchronizers. Each
# keeps a one-period bound from its pin so the first stage sees a short wire, and its
# hold check is dropped because the synchronizer absorbs any arrival.
set async_inputs [get_ports {tsf_tick rst_core_n rst_cfg_n adc*_rst_n}]
set_input_delay -clock clk_core 0.0 $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# lane clock crossings
# A path from clk_core into the adc_clk registers of a lane is an asynchronous crossing,
# which the lane bounds in its own constraints. The lane's timing view drops exceptions
# written with -to, so the same bound of one core period of data delay, without a hold
# check, is stated here for every such path that reaches a lane pin. No lane output is
# launched on adc_clk, so the reverse direction has no path at this level.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_clk*]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk*]
