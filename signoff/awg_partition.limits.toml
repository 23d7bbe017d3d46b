# Jinghu-AWG partition, limits from the specification

kind = "block"
kit = "asap7"

# twice the estimate of 38,000 cells
cells = 76000

# core clock in the functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# 1.0% of the 3% static drop budget is the partition's, 2.0% the top's
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 8.0 }

# one sample per cycle for the lane, 1/16 of the core clock for each channel
[[goal]]
figure = "bench_channel_rate_msps"
min = 88.1

# outline at RTL freeze: 105.786 x 266.220 um die, 1:2.52 at 62% utilization with the macro halos
[[goal]]
figure = "die_area_um2"
max = 28170
