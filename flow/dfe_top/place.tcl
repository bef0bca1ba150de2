# dfe_top repair and detailed placement

source flow/common.tcl
source flow/dfe_top/setup.tcl

# Kit cells first: the first Liberty read sets the time unit.
read_liberty_only
read_macro_views 0
read_db $build_dir/2_global_place.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $delay_cells]

# A signal port is buffered when its net holds one buffer, hold buffer or
# inverter and nothing else.
proc buffered_ports {} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend names [$port getName]
    }
  }
  return $names
}

# repair and legalization
set port_names [buffered_ports]
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# Timing repair takes out buffers it finds needless, port buffers among
# them. Each port that lost its buffer gets a new one beside its pin.
set block [ord::get_db_block]
set buffered [buffered_ports]
set lost [lmap name $port_names { expr {$name in $buffered ? [continue] : $name} }]
set index 0
foreach name $lost {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "place: [llength $lost] port buffers restored after repair [join $lost]"
global_connect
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
