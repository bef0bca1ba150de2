# dfe_lane global placement and scan stitching

source flow/common.tcl
source flow/scan.tcl
source flow/dfe_lane/setup.tcl

open_stage $build_dir 1_floorplan
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Chains follow the placement. The lockup latches and port buffers are put
# beside the flops that drive them and legalized with the rest.
stitch_scan_chains $scan_chains adc_clk clk_core $lockup_cell 5.0
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Any fault here stops the flow. Cells are not legal yet, so the grid is
# checked as drawn and the cells' supply pins by connection.
set faults [placement_faults {R0 MX MY R180} -floorplanning]
foreach fault $faults {
  puts "fault: $fault"
}
save_stage $build_dir 2_global_place
if {[llength $faults]} {
  puts "global placement: [llength $faults] faults"
  exit 1
}
