# One mode at one corner, with every level's netlist and parasitics, for check_flat_timing.py

source scripts/read_levels.tcl
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Each copy of the lane gets the crossing bounds that the lane's own
# constraints give between its adc_clk and clk_core. The top's constraints
# leave them out, because the top times the lanes by their views.
set core_clock [get_clocks -quiet clk_core]
if {[llength $core_clock]} {
  set core_period [get_property $core_clock period]
  foreach converter_clock [get_clocks -quiet adc_clk*] {
    set_max_delay $core_period -ignore_clock_latency -from $converter_clock -to $core_clock
    set_false_path -hold -from $converter_clock -to $core_clock
    set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $converter_clock
    set_false_path -hold -from $core_clock -to $converter_clock
  }
}

# A scan flop's checks on D and SI carry no condition on SE, yet case
# analysis holds SE at 0 in func and at 1 in shift, so the other input is
# never captured. The lane's views drop the SI checks in func in the same way.
set scan_flops [get_cells -quiet -of_objects [get_pins -quiet -hierarchical */SI]]
if {[llength $scan_flops]} {
  if {$::env(FLAT_MODE) eq "shift"} {
    set_disable_timing -from CLK -to D $scan_flops
  } else {
    set_disable_timing -from CLK -to SI $scan_flops
  }
}

# Port budgets count from the mean arrival of the top's own registers, which
# a flat session would take over every lane register as well. Sign-off times
# the ports, so they are left out here.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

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
