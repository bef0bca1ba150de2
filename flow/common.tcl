# Layout procedures shared by every level

set platform $::env(FLOW_HOME)/platforms/asap7

# SS corner, the two flavours that synthesis uses
proc read_technology {{vts {L SL}}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt $vts {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}

proc read_liberty_only {{vts {L SL}}} {
  global platform
  foreach vt $vts {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}

# Reads the constraints and keeps what they print, so that a name that
# matches nothing can fail the stage later.
proc read_constraints {sdc} {
  global platform constraint_messages
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set constraint_messages [utl::redirectStringEnd]
  puts $constraint_messages
  if {$failed} {
    error "reading $sdc: $message"
  }
  source $platform/setRC.tcl
}

proc open_stage {build_dir stage} {
  read_liberty_only
  read_db $build_dir/$stage.odb
}

proc save_stage {build_dir stage} {
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# cells, taps and macros over the core, as sign-off counts it
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} continue
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  expr {100.0 * $area / $core_area}
}

# Placement checks that every level's global placement must pass: full
# constraints, legal macros and connected supplies. Returns the faults.
proc placement_faults {allowed_orients {grid_options {}}} {
  global constraint_messages
  set faults {}

  # constraints
  foreach line [split $constraint_messages \n] {
    if {[regexp -nocase {not found|matches nothing|no match} $line]} {
      lappend faults "constraint matches nothing: $line"
    }
  }
  with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks
  }
  foreach line [split $gaps \n] {
    if {[string trim $line] ne ""} {
      lappend faults "constraints: $line"
    }
  }

  # macros
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $allowed_orients} {
      lappend faults "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      lappend faults "power grid $net: $message"
    }
  }
  return $faults
}
