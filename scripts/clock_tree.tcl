# Clock arrival at every register and macro clock pin, for check_clock_tree.py

source scripts/read_levels.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "direction == input && name == clk"]
}

# Clock gates and the divider pass the clock on and are no sinks.
set out [open $::env(CLOCK_OUT) w]
set count 0
foreach pin $sinks {
  set instance [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $instance ref_name]]} continue
  set drives_clock 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  sta::redirect_string_begin
  report_arrival -digits 2 $pin
  set text [sta::redirect_string_end]
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts $out "[get_full_name $pin]\t$clock\t$early\t$late\t[get_property $instance ref_name]"
    incr count
  }
}
close $out
puts "sinks: $count clock arrivals written"
