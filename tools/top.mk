# Top tool commands

# Thread count
# The top runs at four threads, beside the partition's runs, and every step repeats exactly there.
TOP_THREADS := 4

# Synthesis
# SYNTH_TOP OUT_DIR THREADS PARTITION_LIB, from the repository root
SYNTH_TOP = $(SYNTH) tools/synth_top.tcl

# Place and route
PNR_TOP = laypnr -threads $(TOP_THREADS) -no_splash -exit

# Timing checks of finished levels
# A check session only reads a level and times it, so the checks run several sessions side by side
# at one thread each.
CHECK_THREADS := 1
PNR_CHECK = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# The same at a count of the caller's own: $(call PNR_AT,COUNT)
PNR_AT = laypnr -threads $(1) -no_splash -exit

# Scripts that only read a layout (pictures)
LAYOUT_VIEWER_TOP = openroad -threads $(TOP_THREADS) -no_splash -exit
