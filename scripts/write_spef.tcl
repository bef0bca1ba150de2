# Parasitics of one level's DEF for the clock and flat timing checks and the hand-off

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(SPEF_LEFS)] ? $::env(SPEF_LEFS) : ""}]]] {
  read_lef $lef
}
foreach vt {L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib [split [string trim [expr {[info exists ::env(SPEF_LIBS)] ? $::env(SPEF_LIBS) : ""}]]] {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)

# The extraction rules hold no via resistance. With SPEF_VIA_RESISTANCE set,
# the cut layers take the kit's figures for the timer, which are in kilohms.
proc set_via_resistance {rc_file} {
  set tech [ord::get_db_tech]
  set source [open $rc_file]
  foreach line [split [read $source] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
      [$tech findLayer $via] setResistance [expr {1000.0 * $resistance}]
    }
  }
  close $source
}

# A routed DEF is extracted. A placed one has only estimates, which the
# checks report as such.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {[info exists ::env(SPEF_VIA_RESISTANCE)]} {
    set_via_resistance $platform/setRC.tcl
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  puts "parasitics: extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  puts "parasitics: estimated from placement"
}
