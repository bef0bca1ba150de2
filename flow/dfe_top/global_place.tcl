# dfe_top global placement

source flow/common.tcl
source flow/scan.tcl
source flow/dfe_top/setup.tcl

# Kit cells first: the first Liberty read sets the time unit.
read_liberty_only
read_macro_views 0
read_db $build_dir/1_floorplan.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# Chains follow the placement. The lockup latches and chain output buffers
# sit beside the flops that drive them until legalization.
stitch_own_chains $first_own_chain $own_chains clk_core $lockup_cell $scan_band
global_connect

# Port buffers go in once the chains have joined their scan ports.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Cells are legalized before the checks, because the supply check reads their rails.
detailed_placement

set faults [placement_faults $macro_orients]
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    error "global placement: [llength $faults] faults"
}

save_stage $build_dir 2_global_place
