# Netlists and parasitics of one level, with its hardened blocks flat, in sta.
# Reads LEVEL_TOP, LEVEL_NETLISTS, LEVEL_SPEFS ({path file} pairs, the
# level's own with path "."), LEVEL_LIBS and LEVEL_CORNER.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LEVEL_CORNER)
foreach vt {L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(LEVEL_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL_TOP)

foreach {path spef} $::env(LEVEL_SPEFS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Drivers without parasitics are counted, so that a missing or stale file
# cannot pass unseen.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
  puts "annotation: $unannotated drivers without parasitics"
} else {
  puts "annotation: unread"
}
