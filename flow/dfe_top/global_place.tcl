# dfe_top global placement

source flow/common.tcl
source flow/scan.tcl
source flow/dfe_top/setup.tcl

# Kit cells first: the first Liberty read sets the time unit.
read_liberty_only
read_macro_views 0
read_db $build_dir/1_floorplan.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $delay_cells]

# register block
# clk_cfg has 420 ps from the clk_core port, and the divider stands at that
# pin. The block's registers are held in a box just west of the pin while
# the rest is placed, so that their logic gathers round them and the clk_cfg
# tree stays short. They are released to legalization afterwards.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set registers {}
set register_area 0.0
foreach inst [$block getInsts] {
    if {![string match $register_block [string map {\\ ""} [$inst getName]]]} continue
    lappend registers $inst
    set master [$inst getMaster]
    set register_area [expr {$register_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
if {![llength $registers]} {
    error "no register matches $register_block"
}
set pin_box [[lindex [[$block findBTerm $north_clock] getBPins] 0] getBBox]
set pin_x [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set die_top [micron [[$block getDieArea] yMax]]
set row_height 0.270
set site_width 0.054
set rows [expr {int($register_box_depth / $row_height)}]
set box_width [expr {$register_area / $register_box_density / $register_box_depth}]
set per_row [expr {int(ceil(double([llength $registers]) / $rows))}]
set step [expr {$box_width / $per_row}]
set top_row [expr {floor($die_top / $row_height) - 1}]
set index 0
foreach inst $registers {
    set x [expr {round(($pin_x - $box_width + ($index % $per_row) * $step) / $site_width) * $site_width}]
    set y [expr {($top_row - $index / $per_row) * $row_height}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "register block: %d registers, %.1f um2, in %.1f x %.1f um west of the %s pin" \
    [llength $registers] $register_area $box_width $register_box_depth $north_clock]

global_placement -timing_driven -density $place_density
foreach inst $registers {
    $inst setPlacementStatus PLACED
}

# Chains follow the placement. The lockup latches and chain output buffers
# sit beside the flops that drive them until legalization.
stitch_own_chains $first_own_chain $own_chains clk_core $lockup_cell $scan_band $divider_gate
global_connect

# Port buffers go in once the chains have joined their scan ports.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Cells are legalized before the checks, because the supply check reads their rails.
detailed_placement

set faults [placement_faults $macro_orients]
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    error "global placement: [llength $faults] faults"
}

save_stage $build_dir 2_global_place
