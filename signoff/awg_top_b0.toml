include = ["signoff/awg_top_b0.limits.toml", "signoff/awg_top.bumps.toml"]
design = "designs/awg_top_b0.json"

# axi_clk is divided from the same PLL output as clk and rises on every second rising edge of
# clk. The constraints time the two together, with a budget for the skew between their pins
# (Clocks and the host handshake, in the specification).
related_clocks = [["clk", "axi_clk"]]

# The final layout of the flow (make b0-top-gds), with B0's partition GDS merged in
[files]
synth = "build/awg_top_b0/1_synth.v"
def = "build/awg_top_b0/7_final.def"
gds = "build/awg_top_b0/7_final.gds"

# B0's partition views come from its final database (make b0-top-views), and its layout from its
# own GDS (make b0-partition-gds).
[[macro]]
name = "awg_partition"
lef = "build/awg_top_b0/views/awg_partition.lef"
gds = "build/awg_partition_b0/7_final.gds"
lib = { slow = "build/awg_top_b0/views/awg_partition_ss.lib", typical = "build/awg_top_b0/views/awg_partition_tt.lib", fast = "build/awg_top_b0/views/awg_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/awg_top_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awg_top_b0.shift.sdc"]

# Every host access covers one aligned 32-bit word, so address bits [1:0] are not read (Address
# map, in the interface description).
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset within the 32-bit word, which the slave ignores"

# Scan is stitched in the layout, so the RTL has the ports but not the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Port budgets, drivers and loads of the project's own
[[timing.port]]
name = ["clk", "s_axi_aclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp*", "s_axi_arready", "s_axi_rvalid", "s_axi_rdata*", "s_axi_rresp*"]
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.067]
output_ns = [0.0, 0.067]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["trig_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
