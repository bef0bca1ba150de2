# dfe_lane timing view of one corner, and the abstract with the slow one

source flow/common.tcl
source flow/dfe_lane/setup.tcl

set corner $::env(LANE_VIEW_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

# One corner per session, because a view written with several corners
# loaded takes the slow clock-to-output into its fast arcs too.
foreach vt {L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_db $build_dir/final.odb

# view constraints
# The functional constraints without their port drivers, because the model
# would count the driving cell into every arc. The top drives these pins
# with its own cells.
set view_sdc $views/dfe_lane_$corner.sdc
set source [open $func_sdc]
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $sink $line
  }
}
close $source
close $sink
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# The scan flops' SI checks carry no condition, so scan_en at 0 leaves them
# in place and the scan inputs would reach the top as core clock checks.
# They are cut here because no scan flop captures SI in this mode, and
# scan_clk is held low outside scan, as at the top.
set_case_analysis 0 [get_ports scan_clk]
set scan_flops [get_cells -of_objects [get_pins -hierarchical */SI]]
set_disable_timing -from CLK -to SI $scan_flops

# timing view
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name dfe_lane_$corner $views/dfe_lane_$corner.lib

# abstract
if {[info exists ::env(LANE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_LEF)
}
