# Top level: ring, link readers, registers and the eight lane partitions
include = ["signoff/dfe_top.limits.toml", "signoff/dfe_top.bumps.toml"]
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
from = ["rst_core_n", "rst_cfg_n"]
reason = "resets enter only through their synchronizers"
modes = ["func"]

[[crossing]]
scheme = "other"
from = ["adc*_rst_n"]
reason = "each converter reset goes straight to its lane's adc_rst_n pin, and the lane synchronizes it on adc_clk and clk_core, as its own run checks"
modes = ["func"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the top's own chains pass from the clk_cfg tree to the clk_core tree"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every register access completes with OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[1]", "axi_awaddr[0]", "axi_araddr[1]", "axi_araddr[0]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
