# Hand-off netlists of one routed level

source flow/common.tcl

set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_NETLISTS)
file mkdir $out
read_db $::env(HANDOFF_DB)

# Fill and tap cells have no timing model and no function, so the netlist
# for simulation and timing leaves them out. The one for LVS keeps every
# placed cell with its supply pins.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/$design.v
write_verilog -include_pwr_gnd $out/$design.lvs.v
