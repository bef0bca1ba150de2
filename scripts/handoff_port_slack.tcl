# Port slacks of one hand-off level, mode and corner in a plain timing session

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)

# clocks
set ideal [lmap clock [all_clocks] { expr {[get_property $clock is_propagated] ? [continue] : [get_name $clock]} }]
if {[llength $ideal]} {
  puts "propagated here, since the constraints leave them ideal: $ideal"
  set_propagated_clock [all_clocks]
}

# Worst slack of every endpoint with its startpoint, as sign-off lists them.
# A search from each input would never end at an input that selects a
# clock ahead of the reference pin (clk_core in shift mode).
set_cmd_units -time ps
set sink [open $::env(PORT_OUT) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $sink [join [list $side $endpoint $startpoint [get_property $end slack]] \t]
  }
}
close $sink
puts "endpoint slacks in $::env(PORT_OUT)"
