include = "signoff/awg_partition_b0.limits.toml"
design = "designs/awg_partition_b0.json"

# The final layout of the flow (make b0-partition-gds)
[files]
synth = "build/awg_partition_b0/1_synth.v"
def = "build/awg_partition_b0/7_final.def"
gds = "build/awg_partition_b0/7_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/awg_partition_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awg_partition_b0.shift.sdc"]

# Scan is stitched in the layout, so the RTL has the ports but not the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Port budgets at the boundary with the top, which are the project's own
# The top's distribution registers launch every input and its output-stage and return registers
# capture every output; the constraints derive the split of each boundary cycle.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.315]
output_ns = [-0.020, 0.288]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"
