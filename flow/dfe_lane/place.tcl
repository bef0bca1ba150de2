# dfe_lane repair and detailed placement

source flow/common.tcl
source flow/dfe_lane/setup.tcl

open_stage $build_dir 2_global_place
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer on every switching port, the test inputs included.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report $build_dir/3_place.timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area
report_worst_slack -max
report_tns
report_failing_paths -format tsv -slack_max 100 -max_count 200 -file $build_dir/3_place.failing.tsv
puts [format "placement: utilization %.1f%%" [core_utilization]]
check_routability -report_file $build_dir/3_place.congestion.rpt

set faults [placement_faults {R0 MX MY R180}]
foreach fault $faults {
  puts "fault: $fault"
}
save_stage $build_dir 3_place
if {[llength $faults]} {
  puts "placement: [llength $faults] faults"
  exit 1
}
