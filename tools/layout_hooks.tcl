# Layout program hooks: laypnr's own commands for work on a routed database,
# behind procedures that the layout scripts call. Sourced by
# flow/dfe_top/eco.tcl.

# Repair of setup, hold and limits on extracted parasitics, with routing and
# extraction after each round: laypnr's repair_routed_timing, whose options
# pass through unchanged.
proc repair_routed {args} {
  repair_routed_timing {*}$args
}

# Hand edits on a routed database. open_routed_edits is called before the
# edits; route_edits then places the changed cells, routes the changed nets
# in detail, extracts again and returns laypnr's dict of overflow, router
# violations and slack. Both are laypnr's follow_edits.
proc open_routed_edits {} {
  follow_edits
}

proc route_edits {route_args extract_args} {
  follow_edits -detailed -route_args $route_args -extract_args $extract_args
}
