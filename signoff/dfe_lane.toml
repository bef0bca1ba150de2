# Lane partition, hardened once and placed eight times
include = "signoff/dfe_lane.limits.toml"
design = "designs/dfe_lane.json"

[files]
synth = "build/synth/dfe_lane/netlist.v"
def = "build/dfe_lane/final.def"
gds = "build/dfe_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane.shift.sdc"]

# lane port budgets: half a core period each way on the north edge
[[timing.port]]
name = ["lane_*", "out_*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.470588]
output_ns = [0.0, 0.470588]

# converter inputs keep the top's budget, counted from the adc_clk pin
[[timing.port]]
name = ["adc_data*", "adc_valid"]
modes = ["func"]
input_ns = [0.150, 1.250]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# converter side to core side
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q*", "u_fifo.read_gray_q*"]
reason = "Gray-coded FIFO pointers, one bit changes per beat or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_q"]
reason = "sticky overflow level, held until a reset"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_q"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

# rst_core_n arrives already synchronized on clk_core by the top
[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "core_reset_q", "write_reset_q"]
reason = "resets cross into the other domain only through their synchronizers"
modes = ["func"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the adc_clk tree to the clk_core tree"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
