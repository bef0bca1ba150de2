# Clock arrivals at register and macro clock pins, for check_clock_tree.py

source scripts/read_levels.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "direction == input && name == clk"]
}

# Cells that drive the clock of a pin, from its leaf upwards, at most
# depth of them
proc clock_drivers {pin depth} {
  set drivers {}
  for {set level 0} {$level < $depth} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    lappend drivers [get_full_name $cell]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set pin $inputs
  }
  join $drivers ,
}

# every sink
# A clock gate passes the clock on and is no sink. Every register is one,
# including any whose output is itself a clock.
set out [open $::env(CLOCK_OUT) w]
set count 0
foreach pin $sinks {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {[string match ICG* $cell]} continue
  set name [get_full_name $pin]
  set drivers ""
  if {[string match fakeram* $cell] || [regexp {u_mask_fir[./]acc_(re|im)_q} $name]} {
    set drivers [clock_drivers $pin 4]
  }
  sta::redirect_string_begin
  report_arrival -digits 2 $pin
  set text [sta::redirect_string_end]
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts $out "$name\t$clock\t$early\t$late\t$cell\t$drivers"
    incr count
  }
}
close $out
puts "sinks: $count clock arrivals written"

# register block neighbours
# Every timed path between a clk_cfg and a clk_core register, either way,
# as its start and end instance. The checker keeps the register pairs.
set out [open $::env(CLOCK_EXCHANGE) w]
set pairs 0
set directions [expr {[llength [get_clocks -quiet clk_cfg]] ? {clk_cfg clk_core clk_core clk_cfg} : {}}]
foreach {from to} $directions {
  sta::redirect_string_begin
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint -format short
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line match start]} continue
    if {[regexp {^Endpoint: (\S+)} $line match end]} {
      puts $out "$start\t$end"
      incr pairs
    }
  }
}
close $out
puts "exchange: $pairs paths between clk_cfg and clk_core written"

# divider gate enable
# The toggle register's path into the gate's enable is a clock-gating check.
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  if {![string match *clk_div* [get_full_name $gate]]} continue
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  foreach {delay kind} {max setup min hold} {
    set path [lindex [find_timing_paths -to $enable -path_delay $delay] 0]
    if {$path ne ""} {
      puts [format "gate: %s %s slack %.1f" [get_full_name $gate] $kind [get_property $path slack]]
    }
  }
}
