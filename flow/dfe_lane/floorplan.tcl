# dfe_lane floorplan, power grid, pins and scan flops

source flow/common.tcl
source flow/scan.tcl
source flow/dfe_lane/setup.tcl

read_technology
read_verilog $netlist
link_design $design
read_constraints $func_sdc

# fixed outline
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid, the M6 straps are the lane's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# Pins. The converter port sits on the south edge under its lane and the
# rest on the north edge, each clock at the middle of its edge.
set die [[ord::get_db_block] getDieArea]
set middle [expr {[micron [$die xMax]] / 2}]
place_pin -pin_name $south_clock -layer $pin_layer_ns -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name $north_clock -layer $pin_layer_ns -location [list $middle [micron [$die yMax]]] -force_to_die_boundary
set north_pins {}
set south_side {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in [list $south_clock $north_clock]} continue
  set edge north
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set edge south
    }
  }
  if {$edge eq "south"} {
    lappend south_side $name
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south_side
set_io_pin_constraint -region top:* -pin_names $north_pins
place_pins -hor_layers M4 -ver_layers $pin_layer_ns

# scan flops
set sync_names [synchronizer_names $file_list]
swap_scan_flops $sync_names
global_connect
report_design_area
puts [format "floorplan: utilization %.1f%%" [core_utilization]]

save_stage $build_dir 1_floorplan
