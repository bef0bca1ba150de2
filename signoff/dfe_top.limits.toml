# dfe_top: the specification's limits for the top level
kind = "block"
kit = "asap7"

# planned size of the top's own logic: a ceiling of twice the 15,000-cell estimate
cells = 30000

[limits]
# the 3% static drop is shared: 2% at the top, 1% inside each lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# each SRAM is taken at 2.0 mW on top of its Liberty power
[power]
macro_mw = { fakeram_256x64 = 2.0 }

# clocks: periods in ns, uncertainty [hold, setup] with setup at 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

# clk_cfg and its forwarded copy clk_cfg_out
[[timing.clock]]
name = ["clk_cfg*"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name = ["adc_clk*"]
modes = ["func"]
period_ns = 3.125
uncertainty_ns = [0.008, 0.09375]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# converter data: settles 1.25 ns after the launching edge and holds 0.15 ns after the next,
# counted from the forwarded adc_clkN edge at its pin
[[timing.port]]
name = ["adc*_data*", "adc*_valid"]
modes = ["func"]
input_ns = [0.150, 1.250]
against = "pin"

# link ports: ready (and the other link inputs) 0.375 ns, outputs 0.425 ns
[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.425]

# AXI4-Lite on clk_cfg: 0.94 ns in and out, counted from the forwarded clk_cfg_out
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
against = "pin"

# scan ports in functional mode, where the SDC times them at all
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift mode, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput, printed by the workload run of the bench
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.21

[[goal]]
figure = "bench_link_cycles_per_beat"
max = 3.32

# outline frozen with the RTL: 472.716 by 337.770 um, 1.4 to 1, sized for 53% utilization
[[goal]]
figure = "die_area_um2"
min = 159600
max = 159700
