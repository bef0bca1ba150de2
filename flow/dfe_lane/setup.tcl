# dfe_lane layout settings

set design dfe_lane
set build_dir $::env(LANE_BUILD)
set netlist $::env(LANE_NETLIST)
set file_list $::env(LANE_FILES)
set func_sdc constraints/dfe_lane.func.sdc

# floorplan
# The outline was frozen with the RTL, sized for 58% utilization. A later
# netlist change moves the utilization, never the outline.
set die_width 43.632
set die_height 181.440
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_signal_layer M5

# pins
set south_pins {adc_*}
set south_clock adc_clk
set north_clock clk_core
set pin_layer_ns M5

# scan
set scan_chains 2
set lockup_cell DLLx1_ASAP7_75t_L

# placement
set place_density 0.68
