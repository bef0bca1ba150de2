# dfe_lane settings and figures of the stages after placement

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set accumulator_pattern {u_mask_fir.acc_re_q* u_mask_fir.acc_im_q*}
set accumulator_delay_cell BUFx2_ASAP7_75t_L

# The top's tree reaches the lane pin at about 260 ps, and every core flop
# must see its edge by 595 ps. The accumulators' offset keeps 10 ps of that.
set top_insertion 260
set insertion_limit 585
set accumulator_offset_limit 150

# timing repair
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_share_limit 8.0
set slvt_share_limit 35.0
set dont_use_cells {DFFHQx4_* DFFLQx4_* ICGx*DC_* *x1p*_ASAP7*}

# routing and finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set detail_route_time_limit 3600
set corners {ss SS ff FF}
set shift_sdc constraints/dfe_lane.shift.sdc

# Both repair corners in one session. Views and sign-off time one corner
# per session instead.
proc read_corner_libraries {} {
  global platform corners
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach vt {L SL} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc scene_names {} {
  lmap scene [sta::scenes] { $scene name }
}

# Latency of each register clock pin of a clock, in ps, at one scene.
# The late latency is taken, as for insertion delay.
proc clock_pin_latencies {clock scene} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text match early late]} {
      dict set found [get_full_name $pin] $late
    }
  }
  return $found
}

proc is_accumulator {pin_name} {
  global accumulator_pattern
  foreach pattern $accumulator_pattern {
    if {[string match "$pattern/CLK" $pin_name]} {
      return 1
    }
  }
  return 0
}

# insertion and skew of each clock, accumulators apart
proc report_clock_figures {label} {
  set figures {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    if {[$clock is_virtual]} continue
    foreach scene [scene_names] {
      set base {}
      set scheduled {}
      dict for {pin latency} [clock_pin_latencies $name $scene] {
        if {[is_accumulator $pin]} {
          lappend scheduled $latency
        } else {
          lappend base $latency
        }
      }
      if {![llength $base]} continue
      set low [tcl::mathfunc::min {*}$base]
      set high [tcl::mathfunc::max {*}$base]
      set line [format "%s: clock %s scene %s sinks %d insertion %.1f to %.1f ps skew %.1f ps" \
        $label $name $scene [llength $base] $low $high [expr {$high - $low}]]
      if {[llength $scheduled]} {
        set early [tcl::mathfunc::min {*}$scheduled]
        set late [tcl::mathfunc::max {*}$scheduled]
        append line [format ", accumulators %.1f to %.1f ps" $early $late]
      }
      puts $line
      dict set figures $name $scene [list $low $high]
    }
  }
  return $figures
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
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
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_logic_cell $inst]} continue
    incr cells
    set area [expr {$area + [cell_area $inst]}]
    set master_name [[$inst getMaster] getName]
    if {[string match *_SL $master_name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]] && [string match HB* $master_name]} {
      incr hold_count
      set hold_area [expr {$hold_area + [cell_area $inst]}]
    }
  }
  set hold_share [expr {100.0 * $hold_area / $area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts [format "%s: cells %d, cell area %.1f um2, utilization %.1f%%" $label $cells $area [core_utilization]]
  puts [format "%s: hold buffers %d, %.1f um2, %.2f%% of cell area (limit %.0f%%)" $label $hold_count $hold_area $hold_share $hold_share_limit]
  puts [format "%s: SLVT cells %d, %.1f%% (limit %.0f%%)" $label $slvt $slvt_share $slvt_share_limit]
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
# known by their cells as well as by their names.
proc repair_hold {args} {
  global hold_cells hold_margin dont_use_cells
  set plain_buffers [get_lib_cells {BUFx* HB*}]
  set_dont_use $plain_buffers
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin {*}$args
  unset_dont_use $plain_buffers
  set_dont_use $dont_use_cells

  # Hold repair also slows existing buffers by sizing them to HB cells,
  # which can leave long nets over the slew limit. The test inputs are
  # held by case analysis, so their nets are named for repair.
  repair_design -case_ports
}

# slew and load violations at any scene
proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all {VIOLATED} $text
}

# router markers on the wires as they stand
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
  global platform corners shift_sdc
  set_mode shift
  dict for {corner tag} $corners {
    set libraries {}
    foreach vt {L SL} {
      lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*]
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  read_constraints $shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# The clock muxes, and the buffers and inverters that carry the ports held
# by case analysis (test_mode, scan_en) to their loads
proc case_port_cells {ports} {
  set block [ord::get_db_block]
  set found [lmap inst [$block getInsts] {
    if {![regexp {^u_(core|adc)_clock_mux\.} [$inst getName]]} continue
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
