# Own checks of the layout and clocks

.PHONY: spare-coverage spare-coverage-bad clock-levels clock-levels-bad
CHECKS_DIR ?= build/checks

# Spare gates by 30 um square
# Each level's final layout is held to the coverage rule. The bad cases run first, so that they
# are seen whatever the levels give, and each must be rejected for bare squares, not for some
# other fault: a small DEF with a patch of logic and no spare gate beside it, a small DEF whose
# only bare squares stand between the points of a 2 um lattice, which must be named with their
# corners, a small DEF whose only spare gates a metal change has taken into use, one of them
# through the other, which must name both among the cells in bare squares, a small DEF whose logic
# near the core's corner is bare only in squares that reach past the core, which must be named
# with their corners, a small DEF whose spare gates are joined only to spare flops in use, which
# must count exactly the four spares in use and leave the third flop free, and a copy of the top's
# final DEF whose channel stretch round a repeater has lost its spare gates, which must name the
# repeater among the cells in bare squares. The two DEFs of the corner and the flops are written
# by scripts/spare_cases.py.
SPARE_PARTITION_LAYOUT ?= $(PARTITION_DIR)/7_final.odb
SPARE_TOP_LAYOUT ?= $(TOP_DIR)/7_final.odb
SPARE_TOP_DEF ?= $(TOP_DIR)/7_final.def
SPARE_PARTITION_LEF ?= $(TOP_VIEWS)/$(PARTITION).lef

spare-coverage: spare-coverage-bad $(SPARE_PARTITION_LAYOUT) $(SPARE_TOP_LAYOUT)
	DESIGN=$(PARTITION) RESULTS_DIR=$(CHECKS_DIR) LAYOUT=$(SPARE_PARTITION_LAYOUT) \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_$(PARTITION).txt $(PNR) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_$(PARTITION).log
	DESIGN=$(TOP) RESULTS_DIR=$(CHECKS_DIR) LAYOUT=$(SPARE_TOP_LAYOUT) LEFS=$(SPARE_PARTITION_LEF) \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_$(TOP).txt $(PNR_TOP) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_$(TOP).log

spare-coverage-bad: $(SPARE_TOP_DEF) $(SPARE_PARTITION_LEF)
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/spares_bad.txt $(CHECKS_DIR)/spares_between.txt $(CHECKS_DIR)/spares_used.txt \
	  $(CHECKS_DIR)/spares_corner.txt $(CHECKS_DIR)/spares_flop_used.txt $(CHECKS_DIR)/spares_channel.txt
	! DESIGN=spare_bare RESULTS_DIR=$(CHECKS_DIR) LAYOUT=tests/cases/spare_bare.def \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_bad.txt $(PNR) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_bad.log
	grep -q "^bare_squares [1-9]" $(CHECKS_DIR)/spares_bad.txt
	! DESIGN=spare_between RESULTS_DIR=$(CHECKS_DIR) LAYOUT=tests/cases/spare_between.def \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_between.txt $(PNR) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_between.log
	grep -x "bare 11.904 0.000 to 12.6055 2.430" $(CHECKS_DIR)/spares_between.txt
	grep -x "bare_cell u_logic" $(CHECKS_DIR)/spares_between.txt
	! DESIGN=spare_used RESULTS_DIR=$(CHECKS_DIR) LAYOUT=tests/cases/spare_used.def \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_used.txt $(PNR) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_used.log
	grep -x "spares_in_use 2" $(CHECKS_DIR)/spares_used.txt
	grep -x "bare_cell spare_0_invx1_0" $(CHECKS_DIR)/spares_used.txt
	grep -x "bare_cell spare_0_nand2x1_0" $(CHECKS_DIR)/spares_used.txt
	! DESIGN=spare_corner RESULTS_DIR=$(CHECKS_DIR) LAYOUT=tests/cases/spare_corner.def \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_corner.txt $(PNR) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_corner.log
	grep -x "bare 0.000 0.000 to 0.6175 1.080" $(CHECKS_DIR)/spares_corner.txt
	grep -x "bare_cell u_logic" $(CHECKS_DIR)/spares_corner.txt
	! DESIGN=spare_flop_used RESULTS_DIR=$(CHECKS_DIR) LAYOUT=tests/cases/spare_flop_used.def \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_flop_used.txt $(PNR) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_flop_used.log
	grep -x "spares_in_use 4" $(CHECKS_DIR)/spares_flop_used.txt
	grep -x "bare_cell spare_0_nand2x1_0" $(CHECKS_DIR)/spares_flop_used.txt
	grep -x "bare_cell spare_0_nand2x1_1" $(CHECKS_DIR)/spares_flop_used.txt
	grep -x "bare_cell spare_0_sdfhx1_14" $(CHECKS_DIR)/spares_flop_used.txt
	! grep -x "bare_cell spare_0_sdfhx1_15" $(CHECKS_DIR)/spares_flop_used.txt
	python3 scripts/strip_channel_spares.py $(SPARE_TOP_DEF) $(CHECKS_DIR)/spares_channel.def \
	  $(CHECKS_DIR)/spares_channel_expected.txt --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  | tee $(CHECKS_DIR)/spares_channel_strip.log
	! DESIGN=$(TOP) RESULTS_DIR=$(CHECKS_DIR) LAYOUT=$(CHECKS_DIR)/spares_channel.def LEFS=$(SPARE_PARTITION_LEF) \
	  RESULTS_FILE=$(CHECKS_DIR)/spares_channel.txt $(PNR_TOP) scripts/spare_coverage.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spares_channel.log
	test $$(grep -c -x -F -f $(CHECKS_DIR)/spares_channel_expected.txt $(CHECKS_DIR)/spares_channel.txt) -gt 0
	rm -f $(CHECKS_DIR)/spares_channel.def

# Clock arrival across both levels
# Both final netlists are linked with their extracted wires as for flat timing, a session for
# each corner, and the figures are held to the specification's limits. The bad cases hold a skew
# and a port register beyond their limits, and a corner cut off before its end.
CLOCK_LEVELS_SDC ?= $(TOP_FUNC_SDC)
CLOCK_LEVELS_TOP_VIEWS ?= $(TOP_HANDOFF)
CLOCK_LEVELS_PARTITION_VIEWS ?= $(TOP_VIEWS)
CLOCK_LEVELS_TCL := scripts/clock_levels.tcl flow/common/scenes.tcl $(COMMON_TCL) $(CLOCK_LEVELS_SDC)
CLOCK_LEVELS_ENV = DESIGN=$(TOP) RESULTS_DIR=$(CHECKS_DIR) PARTITION=$(PARTITION) FUNC_SDC=$(CLOCK_LEVELS_SDC) \
                   TOP_NETLIST=$(CLOCK_LEVELS_TOP_VIEWS)/$(TOP).v PARTITION_NETLIST=$(CLOCK_LEVELS_PARTITION_VIEWS)/$(PARTITION).v

clock-levels: clock-levels-bad $(CHECKS_DIR)/clock_levels_ss.txt $(CHECKS_DIR)/clock_levels_ff.txt
	python3 scripts/check_clock_levels.py $(filter %.txt,$^) | tee $(CHECKS_DIR)/clock_levels.log

clock-levels-bad:
	@mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_clock_levels.py tests/cases/clock_levels_bad.txt | tee $(CHECKS_DIR)/clock_levels_bad.log
	grep -q "FAIL  clk ss skew" $(CHECKS_DIR)/clock_levels_bad.log
	grep -q "FAIL  clk ff port registers" $(CHECKS_DIR)/clock_levels_bad.log
	! python3 scripts/check_clock_levels.py tests/cases/clock_levels_cut.txt | tee $(CHECKS_DIR)/clock_levels_cut.log
	grep -q "has no end line" $(CHECKS_DIR)/clock_levels_cut.log

$(CHECKS_DIR)/clock_levels_%.txt: $(CLOCK_LEVELS_TOP_VIEWS)/$(TOP)_%.lib $(CLOCK_LEVELS_PARTITION_VIEWS)/$(PARTITION)_%.lib \
                                  $(call content,$(CHECKS_DIR)/stamps/clock_levels,$(CLOCK_LEVELS_TCL))
	@mkdir -p $(CHECKS_DIR)
	CORNER=$* TOP_SPEF=$(CLOCK_LEVELS_TOP_VIEWS)/$(TOP)_$*.spef PARTITION_SPEF=$(CLOCK_LEVELS_PARTITION_VIEWS)/$(PARTITION)_$*.spef \
	  RESULTS_FILE=$@ $(CLOCK_LEVELS_ENV) $(PNR_TOP) scripts/clock_levels.tcl 2>&1 | tee $(CHECKS_DIR)/clock_levels_$*.log
