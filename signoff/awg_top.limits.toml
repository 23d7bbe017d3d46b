# Jinghu-AWG top, limits from the specification

kind = "block"
kit = "asap7"

# twice the estimate of 22,000 cells in the top's own logic
cells = 44000

# AXI clock, divided by two from the core clock
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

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

# AXI4-Lite channels, against axi_clk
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
min = 88.1

# trigger pin to the end of the first frame, largest over the workload's firings
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 46

# largest minus smallest latency over the workload's firings
[[goal]]
figure = "bench_trigger_latency_spread_cycles"
max = 0

# outline at RTL freeze: eight partitions of 105.786 x 266.220 um in one row, channels of at most
# 10 um and the bands of the frozen floorplan (927.4 x 293.22 um; 888.138 um wide with 4.4 um channels)
[[goal]]
figure = "die_area_um2"
max = 272000
