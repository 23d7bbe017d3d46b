# Jinghu-AWG partition, revision B0: the 1.5 GHz speed grade, limits from the specification

kind = "block"
kit = "asap7"

# twice the estimate of 38,000 cells, as in revision A0
cells = 76000

# core clock in the functional mode, 1.5 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.666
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

# 3 mW per 256x128 and 8 mW per 64x256 at 1.41 GHz, scaled to 1.5 GHz and rounded up
[power]
macro_mw = { fakeram_256x128 = 3.2, fakeram7_64x256 = 8.6 }

# one sample per cycle for the lane, 1/16 of the core clock for each channel
[[goal]]
figure = "bench_channel_rate_msps"
min = 93.75

# the outline of revision A0: 105.786 x 266.220 um die
[[goal]]
figure = "die_area_um2"
max = 28170
