# FIFO pointer bits at their first synchronizer flop, for check_stamp_window.py

source scripts/read_levels.tcl
set ::clock_tree_built 1
read_sdc $::env(STAMP_SDC)
set_propagated_clock [all_clocks]

# The first flop's setup or hold margin and the path's startpoint, from one
# report, or "unread" for each
proc check_margin {pin edge delay} {
  sta::redirect_string_begin
  report_checks -${edge}_to $pin -path_delay $delay -format full -digits 3
  set text [sta::redirect_string_end]
  set start unread
  set margin unread
  regexp {Startpoint: (\S+)} $text match start
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (?:setup|hold) time} $text match margin
  if {$margin ne "unread" && $delay eq "max"} {
    set margin [expr {-$margin}]
  }
  list $start $margin
}

set out [open $::env(STAMP_OUT) w]
set count 0
foreach {pointer sync launch_clock capture_clock} $::env(STAMP_POINTERS) {
  # The checker's copy of the constraints drops the crossings' hold
  # exceptions, and the two clocks have no common period. A zero minimum
  # delay gives the pointer a hold check, so that the timer reports the first
  # flop's hold time at its actual slews.
  set_min_delay 0 -from [get_clocks $launch_clock] -to [get_clocks $capture_clock]

  set prefix "$sync.stage_q\[0\]\["
  foreach cell [get_cells -quiet $sync.stage_q*] {
    set name [get_full_name $cell]
    if {[string first $prefix $name] != 0} continue
    set data [get_pins -of_objects $cell -filter "name == D"]
    set clock [get_pins -of_objects $cell -filter "name == CLK"]
    set row [list $pointer $name [get_property $cell ref_name]]

    # data from the launching edge, clock at the capturing edge
    sta::redirect_string_begin
    report_arrival -digits 3 $data
    set text [sta::redirect_string_end]
    set arrival [list unread unread unread unread]
    set pattern "\\($launch_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+) f (-?\[0-9.\]+):(-?\[0-9.\]+)"
    if {[regexp $pattern $text match rise_early rise_late fall_early fall_late]} {
      set arrival [list $rise_early $rise_late $fall_early $fall_late]
    }
    lappend row {*}$arrival

    sta::redirect_string_begin
    report_arrival -digits 3 $clock
    set text [sta::redirect_string_end]
    set capture [list unread unread]
    if {[regexp "\\($capture_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text match early late]} {
      set capture [list $early $late]
    }
    lappend row {*}$capture

    foreach {delay edge} {max rise max fall min rise min fall} {
      lappend row {*}[check_margin $data $edge $delay]
    }
    puts $out [join $row \t]
    incr count
  }
}
close $out
puts "bits: $count first-stage flops written"
