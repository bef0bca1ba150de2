# dfe_top repair and detailed placement

source flow/common.tcl
source flow/dfe_top/setup.tcl

# Kit cells first: the first Liberty read sets the time unit.
read_liberty_only
read_macro_views 0
read_db $build_dir/2_global_place.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair and legalization
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
save_stage $build_dir 3_place

# placed timing at SS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.rpt
report_failing_paths -format tsv -bits -max_count 500 -file $report_dir/3_place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_limits.rpt

# congestion
set routable [check_routability -allow_congestion -report_file $report_dir/3_place_congestion.rpt]

# Utilization: top cells, SRAMs and lane outlines over the core less the keep-out.
set block [ord::get_db_block]
set areas {logic 0.0 physical 0.0 sram 0.0 lane 0.0}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master getName] eq "fakeram_256x64"} {
        dict set areas sram [expr {[dict get $areas sram] + $area}]
    } elseif {[$master getName] eq "dfe_lane"} {
        dict set areas lane [expr {[dict get $areas lane] + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set areas physical [expr {[dict get $areas physical] + $area}]
    } else {
        dict set areas logic [expr {[dict get $areas logic] + $area}]
        incr logic_cells
    }
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set core [$block getCoreArea]
set free_area [expr {[micron [$core dx]] * [micron [$core dy]] - ($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]
set used_area [tcl::mathop::+ {*}[dict values $areas]]

set summary [open $report_dir/3_place_summary.txt w]
puts $summary [format "logic_cells         %d" $logic_cells]
dict for {kind area} $areas {
    puts $summary [format "%-19s %.1f" ${kind}_area_um2 $area]
}
puts $summary [format "free_core_um2       %.1f" $free_area]
puts $summary [format "utilization_pct     %.1f" [expr {100 * $used_area / $free_area}]]
puts $summary [format "setup_wns_ps        %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps        %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps         %.1f" [worst_slack -min]]
puts $summary [format "routable            %d" $routable]
close $summary
puts [exec cat $report_dir/3_place_summary.txt]
