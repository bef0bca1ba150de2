# Top level: ring, link readers, registers and the eight lane partitions
include = "signoff/dfe_top.limits.toml"
design = "designs/dfe_top.json"
patience = 4

[files]
synth = "build/synth/dfe_top/netlist.v"
def = "build/dfe_top/final.def"
gds = "build/dfe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "dfe_lane"
lef = "build/dfe_top/lane/dfe_lane.lef"
gds = "build/dfe_lane/final.gds"
lib = { slow = "build/dfe_top/lane/dfe_lane_SS.lib", typical = "build/dfe_top/lane/dfe_lane_TT.lib", fast = "build/dfe_top/lane/dfe_lane_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["tsf_tick"]
reason = "the MAC's microsecond tick is asynchronous to the core clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "adc*_rst_n"]
reason = "resets enter only through their synchronizers"
modes = ["func"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
