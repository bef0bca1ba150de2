# dfe_top timing repair on extracted wires

source flow/common.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source tools/layout_hooks.tcl

open_timed_stage 5_route
add_shift_mode
set_dont_touch [get_cells [case_port_cells {test_mode scan_en}]]
extract_routed
report_slack_figures routed
set figures [report_clock_figures routed]
report_sram_offsets routed $figures

# Repair runs only where the routed layout misses, or for hold comes within
# half the hold margin, because sign-off read a scan input's hold 3.4 ps below
# this extraction. Hold misses alone are
# mended with HB cells, so plain buffers are barred for that round. When
# setup or slew also miss, every buffer is offered, HB cells only if hold
# misses too.
set setup_missed 0
set hold_missed 0
foreach scene [scene_names] {
  if {[worst_slack -max -scene $scene] < 0} {
    set setup_missed 1
  }
  if {[worst_slack -min -scene $scene] < $hold_margin / 2.0} {
    set hold_missed 1
  }
}
set electrical_missed [electrical_violations]
puts "eco: $electrical_missed slew and load violations"
if {$setup_missed || $hold_missed || $electrical_missed} {
  set plain_buffers [get_lib_cells {BUFx* HB*}]
  if {!$setup_missed && !$electrical_missed} {
    set_dont_use $plain_buffers
  }
  if {$hold_missed} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_routed -rounds 3 -setup_margin 0 -hold_margin [expr {$hold_margin / 2.0}] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $detail_route_time_limit]
  unset_dont_use $plain_buffers
  set_dont_use $dont_use_cells
  report_slack_figures repaired
} else {
  puts "eco: routed timing met at every corner, nothing repaired"
}

# Shift-mode hold at the ring writer's clock gates. In shift, each lane's
# registers take scan_clk from the lane's scan_clk pin through its own clock
# mux, while the lane's timing view, written in func, counts every output
# from clk_core. Each lane's out_valid reaches the enables of its two clock
# gates in the ring writer, whose clocks come late in the top's tree. On the
# layout of this stage without the cells below, flat timing across both
# levels read that hold at shift FF from -5.3 ps (lane 4, low gate) to
# +6.9 ps for the four thinnest, where this session, by the view, reads
# 156 ps or more, so the repair above never sees them. Every one of the 16
# enables gets an HB cell ahead of it; their setup slack at SS is 232 ps or
# more.
set gate_hold_cell HB2xp67_ASAP7_75t_L
set gate_enables {}
foreach lane {0 1 2 3 4 5 6 7} {
  foreach gate {low high} {
    lappend gate_enables "u_ring_writer.g_lane\[$lane\].u_${gate}_gate.u_icg/ENA"
  }
}
unset_dont_use [get_lib_cells $gate_hold_cell]
open_routed_edits
foreach enable $gate_enables {
  set pin [get_pins $enable]
  if {[llength $pin] != 1} {
    error "eco: no pin $enable"
  }
  insert_buffer -buffer_cell $gate_hold_cell -load_pins $pin -buffer_name hold_gate_enable -net_name hold_gate_enable
}
set edit_result [route_edits [list -droute_time_limit $detail_route_time_limit] \
  [list -ext_model_file $platform/rcx_patterns.rules]]
puts "eco: [llength $gate_enables] clock gate enables delayed, $edit_result"
set_dont_use $dont_use_cells
report_slack_figures gated

report_cell_figures eco
puts "eco: [router_markers $build_dir/6_eco.drc.rpt] router markers"

save_stage $build_dir 6_eco
