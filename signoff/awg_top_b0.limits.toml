# Jinghu-AWG top, revision B0: the 1.5 GHz speed grade, limits from the specification

kind = "block"
kit = "asap7"

# twice the estimate of 22,000 cells in the top's own logic, as in revision A0
cells = 44000

# AXI clock, divided by two from the core clock
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.332
uncertainty_ns = [0.008, 0.021]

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

# AXI4-Lite channels, against axi_clk; the host side is the same as in revision A0
[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# trigger strobe and kernel-set index from the system timing generator
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.285]

# sample streams to the adjacent SerDes
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.250]

# 2.0% of the 3% static drop budget is the top's, 1.0% the partition's
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_channel_rate_msps"
min = 93.75

# trigger pin to the end of the first frame, largest over the workload's firings
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 46

# largest minus smallest latency over the workload's firings
[[goal]]
figure = "bench_trigger_latency_spread_cycles"
max = 0

# the outline of revision A0: eight partitions in one row, 888.138 x 293.220 um die
[[goal]]
figure = "die_area_um2"
max = 272000
