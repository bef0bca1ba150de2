# dfe_top floorplan, power grid and pins

source flow/common.tcl
source flow/scan.tcl
source flow/dfe_top/setup.tcl

read_technology
read_macro_views
read_verilog $netlist
link_design $design
read_constraints $func_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# lane row
set lane_master [[ord::get_db] findMaster dfe_lane]
set lane_width [micron [$lane_master getWidth]]
set lane_height [micron [$lane_master getHeight]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set row_width [expr {8 * $lane_width + 7 * $lane_channel}]

# die
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [micron [$sram_master getWidth]]
set sram_height [micron [$sram_master getHeight]]
puts [format "die %.3f x %.3f um" $die_width $die_height]

# The lane row starts one channel east of the keep-out and needs at least one more channel
# of margin at the east edge.
set row_space [expr {$die_width - $keepout_x2 - $row_width}]
if {$row_space < 2 * $lane_channel} {
    error [format "the lane row needs %.1f um more width" [expr {2 * $lane_channel - $row_space}]]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# keep-out
# Rows under the keep-out are cut back to its east edge, so no tap lands there.
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout { expr {round($value * $units)} }]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout_dbu 3]} continue
    set row_site [$row getSite]
    set pitch [$row_site getWidth]
    set first [expr {(([lindex $keepout_dbu 2] - [$box xMin] + $pitch - 1) / $pitch) * $pitch + [$box xMin]}]
    set count [expr {([$box xMax] - $first) / $pitch}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $first $y $orient HORIZONTAL $count $pitch
}
foreach layer $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# lanes
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dfe_lane"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend lanes [list $index $inst]
    }
}
if {[llength $lanes] != 8} {
    error "expected 8 lanes, found [llength $lanes]"
}
set lane_x0 [expr {$keepout_x2 + $lane_channel}]
set lane_y [snap $port_strip $row_height]
foreach entry [lsort -integer -index 0 $lanes] {
    lassign $entry index inst
    set x [snap [expr {$lane_x0 + $index * ($lane_width + $lane_channel)}] $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
    dict set lane_origin $index $x
}
set lane_top [expr {$lane_y + $lane_height}]

# SRAM array
# Lane L owns macros 2L and 2L+1, which form one facing pair. The even macro is
# mirrored (MY) so that both pin edges face the pair channel. Pair columns run west to
# east with lanes 0 and 1 in the west column, the even lane in the south row.
set mirror_offset [expr {ceil(($sram_width + $pair_channel) / $site_width) * $site_width}]
# Neighbouring pairs stand back to back. Their obstructions on M4 reach the
# macro edges, so a gap of two halos keeps them apart by the spacing rule.
set pair_pitch [expr {$mirror_offset + ceil(($sram_width + 2 * $macro_halo) / $site_width) * $site_width}]
set array_width [expr {3 * $pair_pitch + $mirror_offset + ceil($sram_width / $site_width) * $site_width}]
set array_height [expr {2 * $sram_height + $reader_channel}]
set array_x0 [snap [expr {$lane_x0 + ($row_width - $array_width) / 2}] $site_width]
set array_x1 [expr {$array_x0 + $array_width}]
set array_y0 [snap [expr {$die_height - $north_band - $array_height}] $row_height]
if {$array_y0 - $lane_top < $lane_channel} {
    error [format "SRAM array lies %.1f um above the lanes" [expr {$array_y0 - $lane_top}]]
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend srams [list $index $inst]
    }
}
if {[llength $srams] != 16} {
    error "expected 16 SRAMs, found [llength $srams]"
}
foreach entry [lsort -integer -index 0 $srams] {
    lassign $entry index inst
    set lane [expr {$index / 2}]
    set pair_x [snap [expr {$array_x0 + ($lane / 2) * $pair_pitch}] $site_width]
    set y [snap [expr {$array_y0 + ($lane % 2) * ($sram_height + $reader_channel)}] $row_height]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $pair_x $y] -orientation MY
    } else {
        set x [snap [expr {$pair_x + $mirror_offset}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/dfe_top/pdn.tcl

# converter pins
# Each converter port sits right under the lane pin that it drives, on the same layer.
foreach entry $lanes {
    lassign $entry index inst
    set origin [dict get $lane_origin $index]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} continue
        set pin_box [$mterm getBBox]
        if {[$pin_box yMin] > 0} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set x [expr {$origin + [micron [expr {[$pin_box xMin] + [$pin_box xMax]}]] / 2}]
        foreach port [$net getBTerms] {
            place_pin -pin_name [$port getName] -layer [$layer getName] -location [list $x 0] \
                -force_to_die_boundary
        }
    }
}

# north edge
# Links take thirds of the array's width, link 0 to the west; the control ports sit
# between the keep-out column and the array.
set middle [expr {$die_width / 2}]
place_pin -pin_name $north_clock -layer $pin_layer_ns -location [list $middle $die_height] \
    -force_to_die_boundary
set link_width [expr {$array_width / 3}]
for {set link 0} {$link < 3} {incr link} {
    set start [expr {$array_x0 + $link * $link_width}]
    set_io_pin_constraint -region top:$start-[expr {$start + $link_width}] \
        -pin_names [get_ports link${link}_*]
}
set_io_pin_constraint -region top:$lane_x0-[expr {$array_x0 - $lane_channel}] \
    -pin_names [get_ports $west_north_ports]

# west edge
set_io_pin_constraint -region left:[expr {$keepout_y2 + $lane_channel}]-[expr {$die_height - $lane_channel}] \
    -pin_names [get_ports $scan_ports]

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -exclude bottom:* \
    -exclude top:[expr {$middle - 1}]-[expr {$middle + 1}]

# scan flops
set sync_names [synchronizer_names $file_list]
swap_scan_flops $sync_names $plain_flops
global_connect

save_stage $build_dir 1_floorplan
