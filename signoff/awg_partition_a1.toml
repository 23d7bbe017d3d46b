include = "signoff/awg_partition.limits.toml"
design = "designs/awg_partition_a1.json"

# The A1 stage (make partition-a1)
# A1 is a metal change with no synthesis of its own, so the stage netlist stands for the
# synthesized one. make partition-a1-equiv proves it equal to the A1 RTL.
[files]
synth = "build/awg_partition_a1/8_a1.v"
def = "build/awg_partition_a1/8_a1.def"
gds = "build/awg_partition_a1/8_a1.gds"

# A metal-only change of the final A0 layout
# Cells, fill, the clock tree, the pins and the outline stay as in A0. Wires and vias from M1 up
# may change, and V0, the only layer below M1 that a DEF holds, is kept.
[frozen]
start = "build/awg_partition/7_final.def"
keep = ["placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0"]

# The change takes spare cells already placed and adds, removes, moves or resizes none
# The spare tie-high had no net in A0, so the netlist comparison counts it as added, while
# base_layers finds it in its A0 place. That cell is the change's one gate.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The router redoes only the nets whose pins the change moves: the rounding tie's three nets and
# the tie-high's own.
[[goal]]
figure = "nets_rerouted"
max = 4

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

# Port budgets at the boundary with the top, which are the project's own
# The top's distribution registers launch every input and its output-stage and return registers
# capture every output; the constraints derive the split of each boundary cycle.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.33]
output_ns = [-0.02, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"
