# Scan flops and chains, by odb edits

# Instance names of the synchronizer wrappers, read from the RTL. Their
# stages are never scanned.
proc synchronizer_names {file_list} {
  set names {}
  set channel [open $file_list]
  set sources [split [read $channel] \n]
  close $channel
  foreach source $sources {
    set source [string trim [regsub {//.*$} $source ""]]
    if {$source eq ""} continue
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {\mdfe_(?:reset_)?sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*[\[(]} $text] {
      lappend names $name
    }
  }
  lsort -unique $names
}

proc is_synchronizer {inst_name sync_names} {
  set parts [split [string map {\\ ""} $inst_name] .]
  if {![regexp {^(stage_q|sync_q|retime_q)\[} [lindex $parts end]]} {
    return 0
  }
  foreach part [lrange $parts 0 end-1] {
    if {[regsub {\[.*$} $part ""] in $sync_names} {
      return 1
    }
  }
  return 0
}

# scan twin of a plain flop master, or "" if it has none
proc scan_master_name {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name match edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

# plain_patterns names further flops that stay plain, such as a clock divider.
proc scan_candidates {sync_names {plain_patterns {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_master_name [[$inst getMaster] getName]] eq ""} continue
    if {[is_synchronizer [$inst getName] $sync_names]} continue
    set plain 0
    foreach pattern $plain_patterns {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        set plain 1
      }
    }
    if {$plain} continue
    lappend flops $inst
  }
  return $flops
}

# cell area in um2 that the swap adds
proc scan_area_growth {sync_names {plain_patterns {}}} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [scan_candidates $sync_names $plain_patterns] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_master_name [$master getName]]]
    set growth [expr {$growth + [micron [$twin getWidth]] * [micron [$twin getHeight]] - [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return $growth
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swaps every plain flop but the synchronizer stages for its scan twin. The
# twin keeps the name and nets, and its enable goes to scan_en.
proc swap_scan_flops {sync_names {plain_patterns {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [scan_candidates $sync_names $plain_patterns] {
    set name [$inst getName]
    set twin [$db findMaster [scan_master_name [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops swapped, [llength $sync_names] synchronizer instances left plain"
  return $count
}

# Clock ports that reach a register's clock pin, back through buffers,
# inverters, muxes and the clock input of clock gates.
proc clock_ports {inst {sources {}}} {
  set ports {}
  set seen {}
  set queue [list [[$inst findITerm CLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master_name]} continue
      if {[lsearch -exact $sources [string map {\\ ""} [$driver getName]]] >= 0} continue
      foreach input [$driver getITerms] {
        if {![$input isInputSignal]} continue
        if {[string match ICG* $master_name] && [[$input getMTerm] getName] ne "CLK"} continue
        lappend queue [$input getNet]
      }
    }
  }
  lsort -unique $ports
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands across the block, turning at each band's end.
# direction is down (north first) or up (south first).
proc snake_order {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {int($y / $band)}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc split_by_x {flops parts} {
  set keyed [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_center $inst] 0] $inst }]]
  set total [llength $keyed]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend groups [lmap item [lrange $keyed $first $last] { lindex $item 1 }]
  }
  return $groups
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitches the chains by placed location. Each chain takes half of the
# adc_clk flops from north to south, a lockup latch, and half of the
# clk_core flops from south to north, so it starts and ends near the
# north edge where its ports are.
proc stitch_scan_chains {chains slow_clock fast_clock lockup_cell band_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]

  set domains [dict create $slow_clock {} $fast_clock {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set ports [clock_ports $inst]
    if {$slow_clock in $ports} {
      dict lappend domains $slow_clock $inst
    } elseif {$fast_clock in $ports} {
      dict lappend domains $fast_clock $inst
    } else {
      error "scan flop [$inst getName] is clocked from neither $slow_clock nor $fast_clock ($ports)"
    }
  }

  set slow_groups [split_by_x [dict get $domains $slow_clock] $chains]
  set fast_groups [split_by_x [dict get $domains $fast_clock] $chains]
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set report {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set slow [snake_order [lindex $slow_groups $chain] $band down]
    set fast [snake_order [lindex $fast_groups $chain] $band up]

    # A falling-edge flop must not launch into the lockup latch.
    if {[string match SDFL* [[[lindex $slow end] getMaster] getName]]} {
      foreach index [lreverse [lsearch -all [lmap inst $slow { [$inst getMaster] getName }] SDFH*]] {
        set slow [concat [lreplace $slow $index $index] [list [lindex $slow $index]]]
        break
      }
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $slow {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # lockup latch on the launching clock, transparent while it is low
    set lockups 0
    if {[llength $slow] && [llength $fast]} {
      set last [lindex $slow end]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      set lockups 1
    }

    foreach inst $fast {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # chain output through a buffer, replacing the tie of the RTL
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
      remove_if_unread $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $bterm connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    set end [expr {[llength $fast] ? [lindex $fast end] : [lindex $slow end]}]
    $out_buffer setLocation {*}[$end getLocation]
    $out_buffer setPlacementStatus PLACED

    set length [expr {[llength $slow] + [llength $fast]}]
    puts "scan: chain $chain has $length flops ([llength $slow] on $slow_clock, [llength $fast] on $fast_clock) and $lockups lockup latch"
  }
}

# removes a net, and a tie cell that drove only it, once nothing reads it
proc remove_if_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# Stitches a level's own chains, numbered from first, by placed location.
# Flops that core_port does not reach sit behind a divided clock. The divider
# is a clock gate on core_port, so the trace stops at the cells named in
# divided_sources. Each chain takes a share of the divided flops, a lockup
# latch on their clock, and a share of the core flops from north to south, so
# it passes between the two trees once.
proc stitch_own_chains {first chains core_port lockup_cell band_um {divided_sources {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]

  set divided {}
  set core {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set ports [clock_ports $inst $divided_sources]
    if {$core_port in $ports} {
      lappend core $inst
    } elseif {"scan_clk" in $ports} {
      lappend divided $inst
    } else {
      error "scan flop [$inst getName] is clocked from neither $core_port nor a divided clock ($ports)"
    }
  }

  set divided_groups [split_by_x $divided $chains]
  set core_groups [split_by_x $core $chains]
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]

  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first + $index}]
    set slow [snake_order [lindex $divided_groups $index] $band down]
    set fast [snake_order [lindex $core_groups $index] $band down]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $slow {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # lockup latch on the launching clock, transparent while it is low
    set lockups 0
    if {[llength $slow] && [llength $fast]} {
      set last [lindex $slow end]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      set lockups 1
    }

    foreach inst $fast {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # chain output through a buffer, replacing the tie of the RTL
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
      remove_if_unread $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $bterm connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    set end [expr {[llength $fast] ? [lindex $fast end] : [lindex $slow end]}]
    $out_buffer setLocation {*}[$end getLocation]
    $out_buffer setPlacementStatus PLACED

    set length [expr {[llength $slow] + [llength $fast]}]
    puts "scan: chain $chain has $length flops ([llength $slow] on the divided clock, [llength $fast] on $core_port) and $lockups lockup latch"
  }
}
