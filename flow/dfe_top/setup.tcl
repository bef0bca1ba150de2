# dfe_top layout settings

set design dfe_top
set build_dir $::env(TOP_BUILD)
set netlist $::env(TOP_NETLIST)
set lane_lef $::env(LANE_LEF)
set lane_lib [expr {[info exists ::env(LANE_LIB)] ? $::env(LANE_LIB) : ""}]
set file_list $::env(TOP_FILES)
set func_sdc constraints/dfe_top.func.sdc

# floorplan
# The outline was frozen with the RTL (1.4 to 1, sized for 53% utilization).
# A later netlist change moves the utilization, never the outline.
set die_width 472.716
set die_height 337.770
set keepout {0 0 40 40}
set lane_channel 8.0
set port_strip 6.0
set pair_channel 10.0
set reader_channel 16.0
set north_band 16.0
set macro_orients {R0 MY}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}

# pins
set north_clock clk_core
set pin_layer_ns M5
set pin_layer_ew M4
set west_north_ports {axi_* clk_cfg_out rst_core_n rst_cfg_n tsf_tick}
set scan_ports {scan_* test_mode}

# scan
# The divider's toggle register is scanned like the other flops. It drives
# only the clock gate's enable, so its scan mux stays out of the clk_cfg
# source path.
set plain_flops {}
set first_own_chain 16
set own_chains 4
set lockup_cell DLLx1_ASAP7_75t_L
set scan_band 5.0

# the clk_cfg divider, a clock gate on clk_core
set divider_gate {u_clk_div.u_clock_gate.u_icg}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.6 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}
set m9_strap {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}

# bumps
set bump_pitch 40.0
set pad_size 16.0
set bump_sample 4.0

# placement
set place_density 0.65
set port_buffer BUFx4_ASAP7_75t_L

# HB cells are barred from every step but hold repair. Placement and timing
# repair otherwise take them as the smallest buffer, and the HB share then no
# longer tells how much hold repair added.
set delay_cells HB*

# register block, held west of the clk_core pin under the north edge
set register_block u_regs.*
set register_box_depth 12.0
set register_box_density 0.5

# macro views: the SRAM has a typical view only
proc read_macro_views {{with_lef 1}} {
    global platform lane_lef lane_lib
    if {$with_lef} {
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $lane_lef
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    if {$lane_lib ne ""} {
        read_liberty $lane_lib
    }
}
