# Tool commands

# Thread count
# Every step runs at this count, so that a run repeats exactly.
THREADS := 8

# Synthesis
# SYNTH_SCRIPT OUT_DIR THREADS, from the repository root
SYNTH = gatesyn
SYNTH_PARTITION = $(SYNTH) tools/synth_partition.tcl

# Place and route
# Each stage script runs in a fresh session and reads its settings from the environment.
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Pictures of a layout, which the router cannot draw
LAYOUT_VIEWER = openroad -threads $(THREADS) -no_splash -exit

# Equivalence
include tools/equiv.mk

# Simulation checks of the stage netlists
include tools/sim.mk
