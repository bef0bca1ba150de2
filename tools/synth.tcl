# Synthesis of one level: gatesyn tools/synth.tcl LEVEL FILELIST OUTDIR
# The environment gives SYNTH_THREADS, SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_DEFINES
# SYNTH_BLACKBOXES (hardened blocks that stay instances) and SYNTH_DONT_USE
# (cells that the level bars besides these).

lassign $argv level file_list out_dir
if {$level eq "" || $file_list eq "" || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl LEVEL FILELIST OUTDIR"
}
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# libraries, cells first and macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}] {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops, lockup latches and
# the wide clock gates are placed by the flow, never inferred.
set dont_use {DFFHQx4_* DFFLQx4_* SDF* DLL* DHL* ICGx*DC_*}
if {[info exists env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# registers as written, so that the netlist pairs with the RTL by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources in file list order, paths relative to the repository
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $channel

set defines {}
foreach define [expr {[info exists env(SYNTH_DEFINES)] ? $env(SYNTH_DEFINES) : ""}] {
  lappend defines -define $define
}
set blackboxes {}
foreach module [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$defines {*}$blackboxes {*}$sources

# functional constraints; they source the sign-off helpers
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out_dir/stages

# netlist and reports
write_netlist $out_dir/netlist.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
