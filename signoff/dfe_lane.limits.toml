# dfe_lane: the specification's limits for the lane partition (placed eight times)
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the 26,000-cell estimate
cells = 52000

[limits]
# the 3% static drop is shared: 1% inside the lane, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# clocks: periods in ns, uncertainty [hold, setup] with setup at 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 3.125
uncertainty_ns = [0.008, 0.09375]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline frozen with the RTL: 43.632 by 181.440 um, sized for 58% utilization
[[goal]]
figure = "die_area_um2"
min = 7910
max = 7920
