# dfe_lane clock trees, accumulator offset and timing repair

source flow/common.tcl
source flow/dfe_lane/setup.tcl
source flow/dfe_lane/backend.tcl

read_corner_libraries
read_db $build_dir/3_place.odb
set_mode func
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Clock wires are priced as M5, where the trunks go. The platform's
# default is several times its resistance and gives a deep tree.
set_wire_rc -clock -layer M5

# clock trees
# clk_core enters at the middle of the north edge and adc_clk at the middle
# of the south edge, each through its clock mux. scan_clk shares both trees
# behind the muxes.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none -no_gate_clones
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement
set figures [report_clock_figures tree]
report_slack_figures tree

# The test inputs are constant under case analysis, so repair neither
# times their nets nor mends their slew. It had sized their buffers down to
# HB cells and broken the slew limit on the long test_mode and scan_en wires.
set case_cells [case_port_cells {test_mode scan_en}]
set_dont_touch [get_cells $case_cells]
puts "clock: [llength $case_cells] cells on the test_mode and scan_en nets kept as placed"

# setup repair, both corners
repair_timing -setup -setup_margin $setup_margin
report_slack_figures setup

# accumulator offset
# The accumulate stage is meant to close without an offset. Where repair
# leaves its setup slack short of the margin, its registers get a chain of
# leaf buffers, no more than the insertion limit leaves above the base tree.
set accumulators [get_cells $accumulator_pattern]
set accumulator_pins [get_pins -of_objects $accumulators -filter "direction == input"]
set accumulator_slack [get_property [lindex [find_timing_paths -path_delay max -to $accumulator_pins] 0] slack]
set base_latency 0.0
dict for {scene range} [dict get $figures clk_core] {
  set base_latency [expr {max($base_latency, [lindex $range 1])}]
}
set offset_room [expr {min($accumulator_offset_limit, $insertion_limit - $top_insertion - $base_latency)}]
puts [format "accumulators: %d registers, setup slack %.1f ps, base insertion %.1f ps, room for %.1f ps" \
  [llength $accumulators] $accumulator_slack $base_latency $offset_room]

set offset_goal [expr {min($offset_room, $setup_margin - $accumulator_slack)}]
if {$offset_goal > 0} {
  set leaf_nets {}
  foreach pin [get_pins -of_objects $accumulators -filter "name == CLK"] {
    dict lappend leaf_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set scene [lindex [scene_names] 0]
  set latest_base [lindex [dict get $figures clk_core $scene] 1]
  set stage 0
  dict for {net pins} $leaf_nets {
    set stages 0
    set added 0.0
    set loads $pins
    while {1} {
      set buffer [insert_buffer -buffer_cell $accumulator_delay_cell -load_pins $loads \
        -buffer_name accumulator_clock_$stage -net_name accumulator_clock_$stage]
      incr stage
      incr stages
      estimate_parasitics -placement
      set added [expr {[dict get [clock_pin_latencies clk_core $scene] [lindex $pins 0]] - $latest_base}]
      if {$added >= $offset_goal || $stages >= 8} break
      set loads [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]
    }
    puts [format "accumulators: %d clock pins on %s behind %d buffers, %.1f ps after the latest base sink" \
      [llength $pins] $net $stages $added]
  }
  detailed_placement
  estimate_parasitics -placement
  report_clock_figures offset
  repair_timing -setup -setup_margin $setup_margin
  report_slack_figures offset
} else {
  puts "accumulators: no offset, the accumulate stage closes on the base tree"
}

# hold repair, both corners
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_figures clock
report_slack_figures clock
report_cell_figures clock
set report $build_dir/4_cts.timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_clock_skew >> $report
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $build_dir/4_cts.failing.tsv

save_stage $build_dir 4_cts
