# dfe_top power grid and bumps

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 stop at the lanes and the keep-out, whose blockages cover those layers. M7
# runs over the lanes and lands on their M6 strap pins. M8 and M9 form the mesh that the
# bumps feed, and they cross the keep-out. The M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock M6 to M7 and M8 to M9 vias break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The core M5 straps cross every macro and drop onto its M4 supply pins.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# lane grid
define_pdn_grid -name lane -macro -cells dfe_lane -halo 0.5 -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# bumps
# VDD and VSS bumps alternate on a square grid, so each supply sits on a staggered
# pitch. A bump feeds the grid through the M9 straps of its own net under its pad,
# sampled along each strap, and the list is written in the form sign-off takes for
# power.sources.
set die [$block getDieArea]
set columns [expr {int(([micron [$die dx]] - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(([micron [$die dy]] - $pad_size) / $bump_pitch) + 1}]
set margin_x [expr {([micron [$die dx]] - ($columns - 1) * $bump_pitch) / 2}]
set margin_y [expr {([micron [$die dy]] - ($rows - 1) * $bump_pitch) / 2}]
set m9 [$tech findLayer M9]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                dict lappend straps $net [list [micron [$box xMin]] [micron [$box xMax]]]
            }
        }
    }
}
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set half [expr {$pad_size / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$margin_x + $column * $bump_pitch}]
        set y [expr {$margin_y + $row * $bump_pitch}]
        set points 0
        foreach strap [lsort -unique [dict get $straps $net]] {
            lassign $strap strap_x1 strap_x2
            if {$strap_x2 <= $x - $half || $strap_x1 >= $x + $half} continue
            set strap_x [expr {($strap_x1 + $strap_x2) / 2}]
            for {set step [expr {$bump_sample / 2 - $half}]} {$step < $half} {set step [expr {$step + $bump_sample}]} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
                incr points
            }
        }
        if {!$points} {
            error "the $net bump at $x, $y has no $net strap under its pad"
        }
        dict incr bumps $net
    }
}
set bump_file [open $build_dir/bumps.toml w]
puts $bump_file "\[power\]"
foreach net {VDD VSS} {
    puts $bump_file "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "],\n\]"
}
close $bump_file
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS, pitch $bump_pitch um"
