include = "signoff/awg_partition.limits.toml"
design = "designs/awg_partition.json"

[files]
synth = "build/awg_partition/1_synth.v"
def = "build/awg_partition/placed.def"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/awg_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awg_partition.shift.sdc"]

# Scan is stitched in the layout, so the RTL has the ports but not the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
