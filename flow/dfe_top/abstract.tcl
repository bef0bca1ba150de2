# Lane abstract for the top: one corner's Liberty of the placed lane, and its LEF

source flow/common.tcl

set lane_db $::env(LANE_DB)
set corner $::env(LANE_CORNER)
set lane_lib $::env(LANE_LIB)
set view_sdc $::env(LANE_VIEW_SDC)

# corner libraries
# One corner per session, because a view written with several corners loaded takes the
# slow clock-to-output into its fast arcs too.
foreach vt {L SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_db $lane_db

# view constraints
# The lane's functional SDC without its port drivers, because the model would count the
# driving cell into every arc and the top drives these pins with its own cells.
set source [open constraints/dfe_lane.func.sdc]
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $sink $line
    }
}
close $source
close $sink
read_constraints $view_sdc

# functional case
# The cells' checks on SI carry no condition, so scan_en at 0 does not remove them and the
# scan inputs would reach the top as adc_clk checks. They are cut here, because with scan_en
# held at 0 no scan flop captures SI. scan_clk is held low outside scan, as at the top.
set_case_analysis 0 [get_ports scan_clk]
set scan_flops [get_cells -of_objects [get_pins -hierarchical */SI]]
set_disable_timing -from CLK -to SI $scan_flops
puts "SI checks cut on [llength $scan_flops] scan flops"

# timing view
estimate_parasitics -placement
write_timing_model -library_name dfe_lane_$corner $lane_lib

# LEF, written once with the slow view
if {[info exists ::env(LANE_LEF)]} {
    # lane routing layers
    # Before routing the lane has no signal wires, so its routing layers are blocked over the
    # whole outline to keep the top's wires off them. The blockage stops short of every edge
    # that carries pins on that layer, to leave the top's router a way in.
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set outline [$block getDieArea]
    set clearance [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    foreach name {M1 M2 M3 M4 M5} {
        set layer [$tech findLayer $name]
        set x1 [$outline xMin]
        set y1 [$outline yMin]
        set x2 [$outline xMax]
        set y2 [$outline yMax]
        foreach port [$block getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    if {[$box yMin] <= [$outline yMin]} { set y1 [expr {[$outline yMin] + $clearance}] }
                    if {[$box yMax] >= [$outline yMax]} { set y2 [expr {[$outline yMax] - $clearance}] }
                    if {[$box xMin] <= [$outline xMin]} { set x1 [expr {[$outline xMin] + $clearance}] }
                    if {[$box xMax] >= [$outline xMax]} { set x2 [expr {[$outline xMax] - $clearance}] }
                }
            }
        }
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }

    write_abstract_lef $::env(LANE_LEF)
}
