# dfe_top global and detailed routing

source flow/common.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl

open_timed_stage 4_cts
add_shift_mode
set_dont_touch [get_cells [case_port_cells {test_mode scan_en}]]

# global route
global_route -congestion_report_file $build_dir/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack_figures global

# repair on global routes
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
set figures [report_clock_figures global]
report_sram_offsets global $figures
report_slack_figures global
report_cell_figures global

# Detailed routing starts only from a global route that has closed setup
# to within 25 ps at the slow corner. Extracted wires have come out some
# 20 ps better than the global route's estimate, and the routed repair
# takes the rest.
set global_slack [worst_slack -max -scene [lindex [scene_names] 0]]
if {$global_slack < -25} {
  save_stage $build_dir 5_route_global
  error [format "global route: setup misses by %.1f ps, detailed routing not started" $global_slack]
}

# detailed route
detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_time_limit $detail_route_time_limit -verbose 1
set antenna_count [check_antennas -report_file $build_dir/5_route.antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_time_limit $detail_route_time_limit -verbose 1
  set antenna_count [check_antennas -report_file $build_dir/5_route.antenna.rpt]
}
set marker_count [router_markers $build_dir/5_route.drc.rpt]
puts "route: $marker_count router markers, $antenna_count antenna violations"
report_wire_length -summary

save_stage $build_dir 5_route
