# dfe_top clock trees, SRAM and divider gate taps, clk_cfg_out and timing repair

source flow/common.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl

read_corner_libraries
read_db $build_dir/3_place.odb
set_mode func
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins
# The SRAM clocks are to run early of the registers, so they are kept off the
# balanced tree and get a tree of their own later.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm
  $iterm disconnect
}
set divider_pins {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $divider_gate {
    if {[string match $pattern $name]} {
      lappend divider_pins [$inst findITerm CLK]
    }
  }
}
if {[llength $divider_pins] != 1} {
  error "[llength $divider_pins] cells match the divider gate $divider_gate"
}
puts "clock: [llength $sram_pins] SRAM clock pins held off the tree"

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [micron $x] [micron $y]
}

# scan clock
# scan_clk is held low in the functional mode and gets no tree, yet it runs
# from the west edge to both clock muxes and to all eight lanes. One buffer
# beside the muxes and one over the middle of the lane row keep its edge sharp.
set mux_pins [get_pins {u_core_clock_mux.u_clock_gate/B1 u_cfg_clock_mux.u_clock_gate/B1}]
set mux_box [[$block findInst u_core_clock_mux.u_clock_gate] getBBox]
set mux_location [list [micron [$mux_box xMin]] [micron [$mux_box yMin]]]
insert_buffer -buffer_cell $scan_clock_buffer -load_pins $mux_pins -location $mux_location \
  -buffer_name scan_clock_mux -net_name scan_clock_mux
set lane_scan_pins [get_pins u_lane*/scan_clk]
set lane_x [mean [lmap pin $lane_scan_pins { lindex [pin_location $pin] 0 }]]
set lane_y [mean [lmap pin $lane_scan_pins { lindex [pin_location $pin] 1 }]]
insert_buffer -buffer_cell $scan_clock_buffer -load_pins $lane_scan_pins \
  -location [list $lane_x [expr {$lane_y + 2.0}]] \
  -buffer_name scan_clock_lanes -net_name scan_clock_lanes

# The port's own driver cannot carry the 300 um from the west edge to those
# two within the slew limit, so a buffer at the port and one on the way,
# past the middle, split the run.
set branch_pins [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_location [list [micron [$port_box xMax]] [micron [$port_box yMin]]]
set branch_x [expr {([lindex $mux_location 0] + $lane_x) / 2}]
set branch_y [expr {([lindex $mux_location 1] + $lane_y) / 2}]
set middle_location [list \
  [expr {[lindex $port_location 0] + $scan_middle_share * ($branch_x - [lindex $port_location 0])}] \
  [expr {[lindex $port_location 1] + $scan_middle_share * ($branch_y - [lindex $port_location 1])}]]
insert_buffer -buffer_cell $scan_clock_buffer -load_pins $branch_pins -location $middle_location \
  -buffer_name scan_clock_middle -net_name scan_clock_middle
insert_buffer -buffer_cell $scan_clock_buffer \
  -load_pins [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"] \
  -location $port_location -buffer_name scan_clock_port -net_name scan_clock_port

# clock roots at the pin
# Placement pulls the core clock mux to the middle of its loads. It goes back
# beside the clk_core pin with the divider and the register block's mux, so
# that the trunk starts at the north edge and the divider gate taps it early.
# The toggle register goes with them and is still clocked from a leaf of the
# balanced tree, like any other clk_core register.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set anchor [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - [um 3]}]]
set moved 0
set anchored {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match u_clk_div.* $name] || [string match u_*_clock_mux.* $name]} {
    lappend anchored $inst
  }
}

# The toggle inverter and the gates of its clear carry no name of the
# divider, so they are found through the gate's enable net and go with it.
foreach iterm $divider_pins {
  foreach pin [[$iterm getInst] getITerms] {
    set net [$pin getNet]
    if {$pin eq $iterm || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 6} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL" || $inst in $anchored} continue
      lappend anchored $inst
    }
  }
}
foreach inst $anchored {
  $inst setLocation {*}$anchor
  incr moved
}

# Placement leaves the register block's reset synchronizer beside its
# rst_cfg_n pin, 90 um west of the block, where its clock leaf came 16 ps
# behind the block's and set the top of the clk_cfg range. It joins the
# block. Its input is bounded by a whole period, so the longer wire there
# costs little.
set block_x 0
set block_y 0
set members 0
foreach inst [$block getInsts] {
  if {![string match $register_block [string map {\\ ""} [$inst getName]]]} continue
  lassign [$inst getLocation] x y
  incr block_x $x
  incr block_y $y
  incr members
}
foreach inst [$block getInsts] {
  if {![string match u_cfg_reset_sync.* [string map {\\ ""} [$inst getName]]]} continue
  $inst setLocation [expr {$block_x / $members}] [expr {$block_y / $members}]
  incr moved
}
detailed_placement
puts "clock: $moved clock mux, divider and register block reset cells moved"

# The tree builder moves the cells of a clock network to the middle of
# their loads, so these are fixed where they stand.
foreach inst $anchored {
  $inst setPlacementStatus FIRM
}

# clock trees
# The lanes' clock pins carry their own insertion in their views, so the
# register tree is balanced against the lanes' registers behind those pins.
# No tree is delayed to suit another, since clk_cfg gets its own tap below.
set root_net [[[[$block findInst u_core_clock_mux.u_clock_gate] findITerm Y] getNet] getName]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none -no_gate_clones -no_tree_balance
set_propagated_clock [all_clocks]

# clk_cfg source path
# The tree builder and placement repair may leave buffers on the gate's
# output, which runs a few microns to the register block's mux and the AND
# gate of clk_cfg_out at the anchor. They only add delay, and they come out.
set gate_net [[[lindex $divider_pins 0] getInst] findITerm GCLK]
set gate_net [$gate_net getNet]
set unbuffered 0
set rescan 1
while {$rescan} {
  set rescan 0
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {^(clkbuf_|max_length|rebuffer)} [$inst getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $gate_net
    }
    foreach port [$output_net getBTerms] {
      $port connect $gate_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr unbuffered
    set rescan 1
    break
  }
}
puts "clock: $unbuffered buffers taken out of the clk_cfg source path"
estimate_parasitics -placement

# trunk nets of clk_core, from the root mux down through the tree's buffers
set trunk {}
set queue [list [$block findNet $root_net]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  lappend trunk [list $net $driver $sinks]
}
set scene [lindex [func_scenes] 0]
set taps {}
foreach entry $trunk {
  lassign $entry net driver sinks
  set arrival [clock_arrival clk_core [get_pins $driver] $scene]
  if {$arrival eq ""} continue
  lappend taps [list $net $arrival $driver]
}
set taps [lsort -real -index 1 $taps]
puts "clock: [llength $taps] nets on the clk_core tree, driver arrivals [lindex $taps 0 1] to [lindex $taps end 1] ps"

proc net_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]
}

# A tap is a buffer beside the driver of a tree net, so that the long wire
# to a group does not load the trunk. Moves the tap's buffer to the net with
# the latest arrival at most goal among nets within reach of the group, and
# returns that arrival.
proc move_tap {tap_buffer center goal reach} {
  global taps
  set chosen [lindex $taps 0]
  foreach tap $taps {
    lassign $tap net arrival driver
    if {$arrival > $goal} break
    lassign [net_center $net] x y
    if {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) > $reach} continue
    set chosen $tap
  }
  lassign $chosen net arrival driver
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set driver_inst [[ord::get_db_block] findInst [lindex [split $driver /] 0]]
  $tap_buffer setLocation {*}[$driver_inst getLocation]
  $tap_buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $arrival
}

proc new_tap {name cell iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $buffer
}

proc group_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  list $x $y
}

# Delays the given clock pins by one buffer each, returns the count.
proc trim_pins {pins cell name} {
  foreach pin $pins {
    set location [pin_location [get_pins $pin]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
      -buffer_name $name -net_name $name
  }
  estimate_parasitics -placement
  llength $pins
}

proc core_mean {scene} {
  mean [dict values [arrivals clk_core [dict get [clock_sinks clk_core] register] $scene]]
}

# base tree
set base [report_clock_figures tree [list $scene]]

# divider gate tap
# The tree balances clk_cfg through the gate against the core registers,
# which puts the register block over its limit. The gate's clock pin moves
# to the latest tree net driven from beside it that leaves clk_cfg under the
# goal, and leaf buffers make up the rest. The toggle register stays where
# the tree put it.
set cfg_pins [dict get [clock_sinks clk_cfg] register]
set divider_names [lmap iterm $divider_pins { get_full_name [get_pins "[[$iterm getInst] getName]/CLK"] }]
set divider_arrival [tcl::mathfunc::min {*}[dict values [arrivals clk_core $divider_names $scene]]]
set cfg_start [tcl::mathfunc::max {*}[dict values [arrivals clk_cfg $cfg_pins $scene]]]
set tap_goal [expr {$divider_arrival - ($cfg_start - $cfg_insertion_goal)}]
lassign [group_center $divider_pins] divider_x divider_y
set chosen ""
foreach tap $taps {
  lassign $tap net arrival driver
  if {$arrival > $tap_goal} break
  lassign [[[ord::get_db_block] findInst [lindex [split $driver /] 0]] getLocation] x y
  if {abs($x - $divider_x) + abs($y - $divider_y) > [um 40]} continue
  set chosen $tap
}
set leaf_nets [lmap iterm $divider_pins { $iterm getNet }]
if {$chosen ne ""} {
  foreach iterm $divider_pins {
    $iterm disconnect
    $iterm connect [lindex $chosen 0]
  }
  estimate_parasitics -placement
  if {[tcl::mathfunc::max {*}[dict values [arrivals clk_cfg $cfg_pins $scene]]] > $cfg_start} {
    foreach iterm $divider_pins net $leaf_nets {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    set chosen ""
  }
}
set trims 0
for {set round 0} {$round < 12} {incr round} {
  set cfg_arrivals [dict values [arrivals clk_cfg $cfg_pins $scene]]
  set cfg_high [tcl::mathfunc::max {*}$cfg_arrivals]
  if {$cfg_high >= $cfg_insertion_goal - $cfg_trim_step / 2.0} break
  incr trims [trim_pins $divider_names $clock_trim_cell divider_clock_trim]
}
puts [format "clock: divider gate on a tap at %s ps behind %d trim buffers, clk_cfg registers %.1f to %.1f ps" \
  [expr {$chosen eq "" ? $divider_arrival : [lindex $chosen 1]}] $trims [tcl::mathfunc::min {*}$cfg_arrivals] $cfg_high]
if {$cfg_high > $cfg_insertion_limit} {
  puts [format "clock: clk_cfg reaches its registers at %.1f ps, over the %.0f ps limit" $cfg_high $cfg_insertion_limit]
}

# SRAM tree
# The 16 SRAM clock pins get a balanced tree of their own, whose root hangs
# on the trunk where its arrival leaves the group about sram_offset_goal
# early of the registers. Pins that still come too early get a leaf buffer.
set sram_tap [new_tap sram_clock_tap $sram_tap_cell $sram_pins]
set sram_center [group_center $sram_pins]
$sram_tap setLocation {*}$sram_center
$sram_tap setPlacementStatus PLACED
set sram_net [[[$sram_tap findITerm Y] getNet] getName]
move_tap $sram_tap $sram_center 0 [um 250]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew 20 -apply_ndr none -no_gate_clones -no_tree_balance -clk_nets [list $sram_net]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sram_names [lmap iterm $sram_pins { get_full_name [get_pins "[[$iterm getInst] getName]/clk"] }]
set sram_arrivals [arrivals clk_core $sram_names $scene]
set core_average [core_mean $scene]
set sram_goal [expr {$core_average - $sram_offset_goal}]
set tap_goal [expr {$sram_goal - ([mean [dict values $sram_arrivals]] - [lindex $taps 0 1])}]
set tried {}
for {set round 0} {$round < 4} {incr round} {
  set tap_arrival [move_tap $sram_tap $sram_center $tap_goal [um 250]]
  set sram_mean [mean [dict values [arrivals clk_core $sram_names $scene]]]
  puts [format "clock: SRAM tap at %.1f ps, SRAM pins at %.1f ps on average, goal %.1f ps" $tap_arrival $sram_mean $sram_goal]
  lappend tried [list $tap_goal [expr {abs($sram_mean - $sram_goal)}]]
  set tap_goal [expr {$tap_arrival + $sram_goal - $sram_mean}]
}
set best [lindex [lsort -real -index 1 $tried] 0 0]
set tap_arrival [move_tap $sram_tap $sram_center $best [um 250]]

# Pins that came out earlier than the limit allows get one leaf buffer.
set early {}
dict for {pin arrival} [arrivals clk_core $sram_names $scene] {
  if {$core_average - $arrival > $sram_offset_limit - 10} {
    lappend early $pin
  }
}
set trims [expr {[llength $early] ? [trim_pins $early $clock_trim_cell sram_clock_trim] : 0}]
puts "clock: $trims SRAM trim buffers"

# clk_cfg_out
# The forwarded clock leaves from the divider gate and is delayed at the
# port's buffer until it reaches the pin with the mean of the register block.
set cfg_mean [mean [dict values [arrivals clk_cfg $cfg_pins $scene]]]
set port_driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk_cfg_out]] -filter "direction == output"] 0]
set port_buffer [get_cells -of_objects $port_driver]
set trims 0
for {set round 0} {$round < 8} {incr round} {
  set port_arrival [clock_arrival clk_cfg_out [get_ports clk_cfg_out] $scene]
  if {$port_arrival eq "" || $port_arrival >= $cfg_mean - 15} break
  insert_buffer -buffer_cell $cfg_out_trim_cell \
    -load_pins [get_pins -of_objects $port_buffer -filter "direction == input"] \
    -buffer_name cfg_out_trim -net_name cfg_out_trim
  estimate_parasitics -placement
  incr trims
}
puts [format "clock: clk_cfg_out at %s ps behind %d trim buffers, register block mean %.1f ps" \
  $port_arrival $trims $cfg_mean]

detailed_placement

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

# shift balance
# In shift mode the register block's mux takes scan_clk straight, without
# the divider and its tap in front, so its tree would run some 250 ps ahead
# of the core tree and every functional path from it would need hold cells.
# A chain of buffers on that mux's scan input makes up the difference.
set shift_scene [lindex [lsearch -all -inline [scene_names] shift_*] 0]
set core_shift [mean [dict values [arrivals scan_clk [dict get [clock_sinks clk_core] register] $shift_scene]]]
set cfg_shift_pins $cfg_pins
set delays 0
for {set round 0} {$round < 40} {incr round} {
  set cfg_shift [mean [dict values [arrivals scan_clk $cfg_shift_pins $shift_scene]]]
  if {$cfg_shift >= $core_shift - 30} break
  insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins u_cfg_clock_mux.u_clock_gate/B1] \
    -buffer_name scan_clock_delay -net_name scan_clock_delay
  incr delays
  estimate_parasitics -placement
}
puts [format "clock: shift mode, core registers at %.1f ps, register block at %.1f ps behind %d delay cells" \
  $core_shift $cfg_shift $delays]

set figures [report_clock_figures taps]
report_sram_offsets taps $figures
report_slack_figures taps

# The test inputs are constant under case analysis, so repair neither
# times their nets nor mends their slew.
set case_cells [case_port_cells {test_mode scan_en}]
set_dont_touch [get_cells $case_cells]
set clock_cells [lmap inst [$block getInsts] {
  if {![regexp {^(sram_clock|cfg_out_trim|divider_clock|scan_clock)} [$inst getName]]} continue
  $inst getName
}]
set_dont_touch [get_cells $clock_cells]
puts "clock: [llength $case_cells] test input cells and [llength $clock_cells] tap cells kept as placed"

# setup and hold repair, both corners and both modes
repair_timing -setup -setup_margin $setup_margin
report_slack_figures setup
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set figures [report_clock_figures clock]
report_sram_offsets clock $figures
report_slack_figures clock
report_cell_figures clock
set report $build_dir/4_cts.timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_clock_skew >> $report
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $build_dir/4_cts.failing.tsv

save_stage $build_dir 4_cts
