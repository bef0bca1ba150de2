# Lane abstract for the top: LEF and slow-corner Liberty of the placed lane

source flow/common.tcl

set lane_db $::env(LANE_DB)
set lane_lef $::env(LANE_LEF)
set lane_lib $::env(LANE_LIB)

open_stage [file dirname $lane_db] [file rootname [file tail $lane_db]]
read_constraints constraints/dfe_lane.func.sdc

# timing view
# Only the slow corner is loaded, because a view written with several corners takes
# the slow clock-to-output into its fast arcs too.
estimate_parasitics -placement
write_timing_model -library_name dfe_lane_SS $lane_lib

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

write_abstract_lef $lane_lef
