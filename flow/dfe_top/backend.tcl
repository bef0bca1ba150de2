# dfe_top settings and figures of the stages after placement

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 50

# The SRAM clocks run early of the mean of the top's registers by about
# sram_offset_goal, never by more than sram_offset_limit.
set sram_master fakeram_256x64
set sram_offset_goal 100
set sram_offset_tolerance 25
set sram_offset_limit 150
set sram_tap_cell BUFx8_ASAP7_75t_L
set clock_trim_cell BUFx2_ASAP7_75t_L

# clk_cfg is counted from the clk_core port, and its registers sit close
# to the core registers that they talk to. The register block stands at the
# pin, so its tree is short, but from the tree's estimate to the routed
# layout it has grown by up to 17 ps. The goal keeps it within about 60 ps of
# the core registers and 30 ps under the limit, and trim buffers stop within
# half a step of it. Stopping a whole step short left the block 61 ps ahead
# of its latest core neighbour.
set cfg_insertion_limit 420
set cfg_insertion_goal 390
set cfg_trim_step 12
set cfg_out_trim_cell BUFx4_ASAP7_75t_L

# scan clock
set scan_clock_buffer BUFx12f_ASAP7_75t_L
set scan_middle_share 0.6
set scan_delay_cell HB4xp67_ASAP7_75t_L

# timing repair
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_share_limit 10.0
set slvt_share_limit 35.0
set dont_use_cells [list DFFHQx4_* DFFLQx4_* ICGx*DC_* *x1p*_ASAP7* $delay_cells]

# routing and finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set detail_route_time_limit 3600
set corners {ss SS ff FF}
set shift_sdc constraints/dfe_top.shift.sdc

# Kit cells, the SRAM's typical view and the lane's view of each corner, in
# one session. Sign-off and the lane's views time one corner a session.
proc corner_libraries {tag} {
  global platform
  set libraries {}
  foreach vt {L SL} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*]
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $::env(LANE_VIEW)/dfe_lane_$tag.lib
  return $libraries
}

proc read_corner_libraries {} {
  global corners
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach lib [corner_libraries $tag] {
      read_liberty -corner $corner $lib
    }
  }
}

proc scene_names {} {
  lmap scene [sta::scenes] { $scene name }
}

proc func_scenes {} {
  lmap scene [scene_names] { expr {[string match shift_* $scene] ? [continue] : $scene} }
}

# Late arrival of a clock at a pin, in ps, or "" where it does not reach.
proc clock_arrival {clock pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text match early late]} {
    return $late
  }
  return ""
}

# Clock pins of a clock by kind: the top's registers, the SRAMs and the lanes.
proc clock_sinks {clock} {
  global sram_master
  global divider_gate
  set sinks {register {} sram {} lane {} divider {}}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set divider 0
    foreach pattern $divider_gate {
      if {[string match $pattern [string map {\\ ""} [get_full_name $cell]]]} {
        set divider 1
      }
    }
    if {$divider} {
      dict lappend sinks divider [get_full_name $pin]
    } elseif {$master eq $sram_master} {
      dict lappend sinks sram [get_full_name $pin]
    } elseif {$master eq "dfe_lane"} {
      dict lappend sinks lane [get_full_name $pin]
    } else {
      dict lappend sinks register [get_full_name $pin]
    }
  }
  # The lanes' clock pins carry no check of their own, so they are found
  # by name.
  if {$clock eq "clk_core" && ![llength [dict get $sinks lane]]} {
    dict set sinks lane [get_full_name [get_pins -hierarchical u_lane*/clk_core]]
  }
  return $sinks
}

proc arrivals {clock pins scene} {
  set found {}
  foreach pin $pins {
    set arrival [clock_arrival $clock $pin $scene]
    if {$arrival ne ""} {
      dict set found $pin $arrival
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# insertion and skew of each clock, and the SRAM offsets against the mean
# of the top's registers
proc report_clock_figures {label {scenes {}}} {
  if {![llength $scenes]} {
    set scenes [func_scenes]
  }
  set figures {}
  foreach clock {clk_core clk_cfg} {
    set sinks [clock_sinks $clock]
    foreach scene $scenes {
      set registers [dict values [arrivals $clock [dict get $sinks register] $scene]]
      if {![llength $registers]} continue
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set average [mean $registers]
      puts [format "%s: clock %s scene %s registers %d insertion %.1f to %.1f ps mean %.1f skew %.1f ps" \
        $label $clock $scene [llength $registers] $low $high $average [expr {$high - $low}]]
      dict set figures $clock $scene [list $low $high $average]
      if {$clock ne "clk_core"} continue

      set lanes [arrivals $clock [dict get $sinks lane] $scene]
      if {[dict size $lanes]} {
        set values [dict values $lanes]
        puts [format "%s: clock %s scene %s lane pins %d insertion %.1f to %.1f ps" $label $clock $scene \
          [dict size $lanes] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        dict set figures lane $scene $lanes
      }
      set srams [arrivals $clock [dict get $sinks sram] $scene]
      if {[dict size $srams]} {
        set offsets [lmap value [dict values $srams] { expr {$average - $value} }]
        puts [format "%s: clock %s scene %s SRAM pins %d early by %.1f to %.1f ps (limit %.0f)" $label $clock \
          $scene [dict size $srams] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
          $::sram_offset_limit]
        dict set figures sram $scene $srams
      }
    }
  }
  set port_arrival [clock_arrival clk_cfg_out [get_ports clk_cfg_out] [lindex $scenes 0]]
  if {$port_arrival ne ""} {
    puts [format "%s: clk_cfg_out at its pin %.1f ps at scene %s" $label $port_arrival [lindex $scenes 0]]
  }
  return $figures
}

# every SRAM pin's offset, one line each
proc report_sram_offsets {label figures} {
  foreach scene [dict keys [dict get $figures sram]] {
    set average [lindex [dict get $figures clk_core $scene] 2]
    dict for {pin arrival} [dict get $figures sram $scene] {
      puts [format "%s: scene %s %s arrival %.1f ps, early by %.1f ps" $label $scene $pin $arrival \
        [expr {$average - $arrival}]]
    }
  }
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    return 0
  }
  set name [$master getName]
  expr {![string match FILLER* $name] && ![string match DECAP* $name] && ![string match TAPCELL* $name]}
}

# Hold buffers are the HB cells that hold repair added, known by name.
proc report_cell_figures {label} {
  global hold_share_limit slvt_share_limit
  set cells 0
  set slvt 0
  set area 0.0
  set hold_count 0
  set hold_area 0.0
  set delay_count 0
  set delay_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic_cell $inst]} continue
    incr cells
    set area [expr {$area + [cell_area $inst]}]
    set master_name [[$inst getMaster] getName]
    if {[string match *_SL $master_name]} {
      incr slvt
    }
    if {![string match HB* $master_name]} continue
    incr delay_count
    set delay_area [expr {$delay_area + [cell_area $inst]}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + [cell_area $inst]}]
    }
  }
  set hold_share [expr {100.0 * $hold_area / $area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts [format "%s: cells %d, cell area %.1f um2, utilization %.1f%%" $label $cells $area [top_utilization]]
  puts [format "%s: hold buffers %d, %.1f um2, %.2f%% of cell area (limit %.0f%%)" $label $hold_count $hold_area $hold_share $hold_share_limit]
  puts [format "%s: HB cells %d, %.1f um2, %.2f%% of cell area" $label $delay_count $delay_area \
    [expr {100.0 * $delay_area / $area}]]
  puts [format "%s: SLVT cells %d, %.1f%% (limit %.0f%%)" $label $slvt $slvt_share $slvt_share_limit]
}

# top cells, SRAMs and lane outlines over the core less the keep-out
proc top_utilization {} {
  global keepout
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [cell_area $inst]}]
  }
  lassign $keepout x1 y1 x2 y2
  set core [$block getCoreArea]
  expr {100.0 * $used / ([micron [$core dx]] * [micron [$core dy]] - ($x2 - $x1) * ($y2 - $y1))}
}

proc report_slack_figures {label} {
  foreach scene [scene_names] {
    puts [format "%s: scene %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Reopens a stage behind the tree, with both corners and its port budgets
# counted from the tree.
proc open_timed_stage {stage} {
  global build_dir func_sdc signal_layers clock_layers dont_use_cells
  read_corner_libraries
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  set_mode func
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# Hold repair takes only the HB delay cells, so that the hold buffers are
# known by their cells as well as by their names. The HB cells are barred
# again before the slew repair that follows.
proc repair_hold {args} {
  global hold_cells hold_margin dont_use_cells
  set plain_buffers [get_lib_cells {BUFx* HB*}]
  set_dont_use $plain_buffers
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin {*}$args
  unset_dont_use $plain_buffers
  set_dont_use $dont_use_cells
  repair_design -case_ports
}

proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all {VIOLATED} $text
}

proc router_markers {report} {
  utl::redirectStringBegin
  detailed_route -check_only -output_drc $report
  set text [utl::redirectStringEnd]
  if {![regexp {Number of violations = ([0-9]+)} $text match count]} {
    error "router check printed no count"
  }
  return $count
}

proc extract_routed {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# The shift mode joins the session with scenes of its own at both corners,
# so that repair keeps the scan paths' hold too.
proc add_shift_mode {} {
  global corners shift_sdc
  set_mode shift
  dict for {corner tag} $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $tag]
  }
  read_constraints $shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# The clock muxes, and the buffers and inverters that carry the ports held
# by case analysis to their loads
proc case_port_cells {ports} {
  set block [ord::get_db_block]
  set found [lmap inst [$block getInsts] {
    if {![regexp {^u_(core|cfg)_clock_mux\.} [$inst getName]]} continue
    $inst getName
  }]
  set queue [lmap port $ports { [$block findBTerm $port] getNet }]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst getName] in $found} continue
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}
