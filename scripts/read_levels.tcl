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
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver whose net reaches no cell input (an unread port, an adder's
# unused carry) has no wire to annotate and is not counted.
if {[regexp {Found (\d+) unannotated drivers} $annotation match listed]} {
  set unannotated {}
  set idle 0
  foreach name [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {[llength $object]} {
      set net [get_nets -quiet -of_objects $object]
    } else {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {[llength $object] && $loads == 0} {
      incr idle
    } else {
      lappend unannotated $name
    }
  }
  puts "annotation: [llength $unannotated] drivers without parasitics ($idle more drive nothing)"
  foreach name [lrange $unannotated 0 19] {
    puts "  $name"
  }
} else {
  puts "annotation: unread"
}
