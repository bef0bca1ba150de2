# One mode at one corner, with every level's netlist and parasitics, for check_flat_timing.py

source scripts/read_levels.tcl
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

foreach side {max min} {
  puts [format "slack %s %.1f %.1f" $side [worst_slack -$side] [total_negative_slack -$side]]
}

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -violators
set paths [sta::redirect_string_end]
set out [open $::env(FLAT_PATHS) w]
puts $out $paths
close $out
