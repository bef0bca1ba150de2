# Port reference of one routed level, mode and corner, found as sign-off finds it

foreach lib $::env(HANDOFF_SDC_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_SDC_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The project's constraints pick each port reference on the routed tree.
set ::clock_tree_built 1
set source_sdc $::env(HANDOFF_SDC_SOURCE)
source $source_sdc
set_propagated_clock [all_clocks]

# Early and late arrival of a clock's rising edge at a pin, in ps
proc rise_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text match early late]} {
    return {}
  }
  list $early $late
}

# For each reference in the constraints: the register that they chose, the
# mean arrival, and every other register of the clock that could stand in.
set source [open $source_sdc]
set lines [split [read $source] \n]
close $source
set sink [open $::env(HANDOFF_SDC_ARRIVALS) w]
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line match variable clock]} continue
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no reference pin on this layout: $words"
  }
  set chosen [lindex $words [expr {$at + 1}]]
  puts $sink [join [list chosen $variable $clock [get_full_name $chosen] {*}[rise_arrival $clock $chosen]] \t]
  puts $sink [join [list mean $variable $clock [mean_clock_arrival $clock]] \t]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [rise_arrival $clock $pin]
    if {[llength $arrival]} {
      puts $sink [join [list register $variable $clock [get_full_name $pin] {*}$arrival] \t]
    }
  }
}
close $sink
