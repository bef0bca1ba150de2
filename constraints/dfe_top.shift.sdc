# dfe_top scan shift mode (ps, fF)

set scan_period 10000.0

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# mode
# Shift: every clock mux takes scan_clk, every scan flop takes its scan input, and the
# reset synchronizer outputs are held inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set scan_mean [at_mean_arrival scan_clk]

# every port against scan_clk
# The functional clock pins carry no clock here, so they are timed as plain inputs.
set port_budget [expr {0.4 * $scan_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_mean -max $port_budget $inputs
set_input_delay {*}$scan_mean -min 0.0 $inputs
set_output_delay {*}$scan_mean -max $port_budget [all_outputs]
set_output_delay {*}$scan_mean -min 0.0 [all_outputs]
