# dfe_top fill and final database

source flow/common.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl

open_timed_stage 6_eco
add_shift_mode

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set marker_count [router_markers $build_dir/final.drc.rpt]
set antenna_count [check_antennas -report_file $build_dir/final.antenna.rpt]
save_stage $build_dir final

# final figures
extract_routed
report_slack_figures final
set figures [report_clock_figures final]
report_sram_offsets final $figures
report_cell_figures final
puts "final: $marker_count router markers, $antenna_count antenna violations, [electrical_violations] slew and load violations"
report_wire_length -summary
set report $build_dir/final.timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
