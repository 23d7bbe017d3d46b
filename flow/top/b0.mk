# Revision B0 at the top

.PHONY: b0-top-views b0-top-synth b0-top-floorplan b0-top-pdn b0-top-place b0-top-def b0-top-cts b0-top-route b0-top-eco \
        b0-top-finish b0-top-check b0-top-groups b0-top-equiv clean-b0-top

# Thread count
# The B0 top keeps a count of its own, four, and every stage's stamp holds it, so that a run
# repeats exactly and a change of count lays the top out anew.
B0_TOP_THREADS := 4
B0_PNR_TOP = $(call PNR_AT,$(B0_TOP_THREADS))

B0_TOP_DIR := build/awg_top_b0
B0_TOP_FUNC_SDC := constraints/awg_top_b0.func.sdc
B0_TOP_SHIFT_SDC := constraints/awg_top_b0.shift.sdc
B0_TOP_SDC := $(B0_TOP_FUNC_SDC) $(B0_TOP_SHIFT_SDC)

# Partition views
# The top is placed and timed against the views of B0's own partition, which the rules below write
# from its final database. For a study before that database exists, set B0_TOP_VIEWS to
# $(B0_TOP_STUDY_VIEWS), the views of release 1.1's routed partition that A0's top writes from
# build/awg_partition/7_final.odb. The folder is a setting of every stamp, so the stages are redone
# when it changes.
B0_TOP_VIEWS ?= $(B0_TOP_PARTITION_VIEWS)
B0_TOP_STUDY_VIEWS := $(TOP_VIEWS)
B0_TOP_PARTITION_DB ?= build/awg_partition_b0/7_final.odb
B0_TOP_PARTITION_SDC ?= constraints/awg_partition_b0.func.sdc
B0_TOP_PARTITION_VIEWS := $(B0_TOP_DIR)/views
B0_TOP_VIEW_FILES := $(B0_TOP_VIEWS)/awg_partition.lef $(B0_TOP_VIEWS)/awg_partition_ss.lib
B0_TOP_MERGE_REGION := 1
B0_TOP_SETTINGS = B0_TOP_THREADS=$(B0_TOP_THREADS) B0_TOP_VIEWS=$(B0_TOP_VIEWS) MERGE_REGION=$(B0_TOP_MERGE_REGION)

# Settings that A0's stage scripts read
B0_TOP_ENV = DESIGN=$(TOP) RESULTS_DIR=$(B0_TOP_DIR) FUNC_SDC=$(B0_TOP_FUNC_SDC) PARTITION_VIEWS=$(B0_TOP_VIEWS) \
             MERGE_REGION=$(B0_TOP_MERGE_REGION)
B0_TOP_BACKEND_ENV = $(B0_TOP_ENV) SHIFT_SDC=$(B0_TOP_SHIFT_SDC)
B0_TOP_BACKEND_TCL := $(TOP_FLOW)/scenes.tcl flow/common/scenes.tcl $(TOP_COMMON) $(B0_TOP_SDC)
B0_TOP_BACKEND_VIEWS := $(B0_TOP_VIEWS)/awg_partition_ss.lib $(B0_TOP_VIEWS)/awg_partition_ff.lib

b0-top-synth: $(B0_TOP_DIR)/1_synth.v
b0-top-floorplan: $(B0_TOP_DIR)/2_floorplan.odb
b0-top-pdn: $(B0_TOP_DIR)/3_pdn.odb
b0-top-place: $(B0_TOP_DIR)/4_place.odb
b0-top-def: $(B0_TOP_DIR)/placed.def
b0-top-cts: $(B0_TOP_DIR)/5_cts.odb
b0-top-route: $(B0_TOP_DIR)/6_2_route.odb
b0-top-eco: $(B0_TOP_DIR)/6_3_eco.odb
b0-top-finish: $(B0_TOP_DIR)/7_final.odb

# Write each corner's view of B0's partition in a session of its own, and the abstract with the
# slow one, as A0's top does
# The rules stand only once B0's partition constraints exist, because a stamp of missing inputs
# names a file with a colon, which make cannot parse among the prerequisites.
ifneq ($(wildcard $(B0_TOP_PARTITION_SDC)),)
b0-top-views: $(B0_TOP_PARTITION_VIEWS)/awg_partition.lef \
              $(foreach corner,ss tt ff,$(B0_TOP_PARTITION_VIEWS)/awg_partition_$(corner).lib)

B0_TOP_VIEWS_ENV = DESIGN=awg_partition RESULTS_DIR=$(patsubst %/,%,$(dir $(B0_TOP_PARTITION_DB))) FUNC_SDC=$(B0_TOP_PARTITION_SDC) \
                   VIEWS_STAGE=$(basename $(notdir $(B0_TOP_PARTITION_DB))) VIEWS_DIR=$(B0_TOP_PARTITION_VIEWS) \
                   MACRO_LIBS="$(foreach sram,$(PARTITION_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)"
B0_TOP_VIEWS_STAMP = $(call content,$(B0_TOP_DIR)/stamps/views,flow/common/write_views.tcl $(B0_TOP_PARTITION_SDC) \
                     B0_TOP_THREADS=$(B0_TOP_THREADS))

$(B0_TOP_PARTITION_VIEWS)/awg_partition_ss.lib $(B0_TOP_PARTITION_VIEWS)/awg_partition.lef &: $(B0_TOP_PARTITION_DB) \
                                                                                           $(B0_TOP_VIEWS_STAMP)
	@mkdir -p $(B0_TOP_PARTITION_VIEWS)
	CORNER=ss $(B0_TOP_VIEWS_ENV) $(B0_PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(B0_TOP_PARTITION_VIEWS)/views_ss.log

$(B0_TOP_PARTITION_VIEWS)/awg_partition_%.lib: $(B0_TOP_PARTITION_DB) $(B0_TOP_VIEWS_STAMP)
	@mkdir -p $(B0_TOP_PARTITION_VIEWS)
	CORNER=$* $(B0_TOP_VIEWS_ENV) $(B0_PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(B0_TOP_PARTITION_VIEWS)/views_$*.log
else
b0-top-views:
	@echo "b0-top-views: $(B0_TOP_PARTITION_SDC) is missing, so B0's partition has no views yet"; exit 1
endif

# Synthesis reads B0's file list (flow/b0.mk) and B0's constraints.
$(B0_TOP_DIR)/1_synth.v: $(call content,$(B0_TOP_DIR)/stamps/synth,tools/synth_top.tcl $(B0_TOP_RTL) $(B0_TOP_SDC) \
                         $(B0_TOP_SETTINGS)) $(B0_TOP_VIEWS)/awg_partition_ss.lib
	@mkdir -p $(B0_TOP_DIR)
	TOP_RTL_FILES="$(B0_TOP_RTL)" TOP_SYNTH_SDC=$(B0_TOP_FUNC_SDC) \
	  $(SYNTH_TOP) $(B0_TOP_DIR) $(B0_TOP_THREADS) $(B0_TOP_VIEWS)/awg_partition_ss.lib 2>&1 | tee $(B0_TOP_DIR)/1_synth.log

$(B0_TOP_DIR)/2_floorplan.odb: $(B0_TOP_DIR)/1_synth.v $(B0_TOP_VIEW_FILES) \
                               $(call content,$(B0_TOP_DIR)/stamps/floorplan,$(TOP_FLOW)/floorplan.tcl \
                               $(TOP_FLOW)/scan.tcl $(TOP_COMMON) $(B0_TOP_FUNC_SDC) $(B0_TOP_SETTINGS))
	$(B0_TOP_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(B0_TOP_DIR)/2_floorplan.log

$(B0_TOP_DIR)/3_pdn.odb: $(B0_TOP_DIR)/2_floorplan.odb \
                         $(call content,$(B0_TOP_DIR)/stamps/pdn,$(TOP_FLOW)/pdn.tcl $(TOP_COMMON) $(B0_TOP_SETTINGS))
	$(B0_TOP_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(B0_TOP_DIR)/3_pdn.log

$(B0_TOP_DIR)/4_place.odb: $(B0_TOP_DIR)/3_pdn.odb \
                           $(call content,$(B0_TOP_DIR)/stamps/place,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/spares.tcl \
                           flow/common/spares.tcl $(TOP_FLOW)/scan.tcl $(TOP_COMMON) $(B0_TOP_FUNC_SDC) $(B0_TOP_SETTINGS))
	$(B0_TOP_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/place.tcl 2>&1 | tee $(B0_TOP_DIR)/4_place.log

$(B0_TOP_DIR)/placed.def: $(B0_TOP_DIR)/4_place.odb $(call content,$(B0_TOP_DIR)/stamps/def,flow/common/write_def.tcl)
	STAGE=4_place DEF_FILE=$@ $(B0_TOP_ENV) $(B0_PNR_TOP) flow/common/write_def.tcl 2>&1 | tee $(B0_TOP_DIR)/placed_def.log

# Hold the placed top to the floorplan and scan targets, as A0's top-check does, after the same
# check has rejected the placed DEF with one logic cell moved into a channel
b0-top-check: $(B0_TOP_DIR)/placed.def $(B0_TOP_VIEWS)/awg_partition.lef
	python3 scripts/misplace_cell.py $(B0_TOP_DIR)/placed.def $(B0_TOP_DIR)/placed_misplaced.def
	! python3 scripts/check_top_floorplan.py --def $(B0_TOP_DIR)/placed_misplaced.def \
	  --partition-lef $(B0_TOP_VIEWS)/awg_partition.lef --flow $(TOP_FLOW)
	python3 scripts/check_top_floorplan.py --def $(B0_TOP_DIR)/placed.def \
	  --partition-lef $(B0_TOP_VIEWS)/awg_partition.lef --flow $(TOP_FLOW)

# Clock trees, routing, ECO and finish
# Hold repair
# The repairs mend only the ends below their margin. Padding the ends that already met it took
# 2,365 hold cells, and without it the flow's margins took 356 (run record Hold cells of the top
# by path group); the margins below bring that to 760. The clock tree stage aims
# at the route stage's 5 ps, since 10 ps there added 173 cells. The ECO keeps 20 ps on the
# extracted wires, because sign-off's extraction read the crossing from the AXI slave into the
# register file up to 15.5 ps worse than the flow's (-1.6 ps where the flow had +13.9 ps), most of
# it in the clk tree's latency to the register file. The three stages
# also read B0_TOP_LAYOUT_HOLD_SDC, which asks the sample outputs for 35 ps more hold, because
# without the padding flat timing read them at -0.6 ps at FF.
B0_TOP_HOLD_PADDING := 0
B0_TOP_CTS_HOLD_MARGIN := 5
B0_TOP_ECO_HOLD_TARGET := 20
B0_TOP_LAYOUT_HOLD_SDC := constraints/awg_top_b0.layout_hold.sdc
B0_TOP_HOLD_SETTINGS = HOLD_PADDING=$(B0_TOP_HOLD_PADDING) CTS_HOLD_MARGIN=$(B0_TOP_CTS_HOLD_MARGIN) \
                       LAYOUT_HOLD_SDC=$(B0_TOP_LAYOUT_HOLD_SDC) $(B0_TOP_LAYOUT_HOLD_SDC)
B0_TOP_HOLD_ENV = HOLD_PADDING=$(B0_TOP_HOLD_PADDING) CTS_HOLD_MARGIN=$(B0_TOP_CTS_HOLD_MARGIN) \
                  LAYOUT_HOLD_SDC=$(B0_TOP_LAYOUT_HOLD_SDC)

$(B0_TOP_DIR)/5_cts.odb: $(B0_TOP_DIR)/4_place.odb $(B0_TOP_BACKEND_VIEWS) \
                         $(call content,$(B0_TOP_DIR)/stamps/cts,$(TOP_FLOW)/cts.tcl flow/common/clock.tcl \
                         $(TOP_FLOW)/clock_arrival.tcl $(TOP_FLOW)/clock_structure.tcl tools/cts_options.tcl \
                         tools/hold_options.tcl $(B0_TOP_BACKEND_TCL) $(B0_TOP_SETTINGS) $(B0_TOP_HOLD_SETTINGS))
	$(B0_TOP_HOLD_ENV) $(B0_TOP_BACKEND_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/cts.tcl 2>&1 | tee $(B0_TOP_DIR)/5_cts.log

# The route repair buffers the nets into and over the partitions against crosstalk, as in A0.
# With the return merge held beside the host side, the 1,135 buffers that it adds leave setup and
# SLVT within their targets (run record B0 top closed on B0's partition views).
B0_TOP_CROSSTALK_BUFFERS := 1

$(B0_TOP_DIR)/6_2_route.odb: $(B0_TOP_DIR)/5_cts.odb \
                             $(call content,$(B0_TOP_DIR)/stamps/route,$(TOP_FLOW)/route.tcl flow/common/route_reports.tcl \
                             tools/route_options.tcl tools/hold_options.tcl $(B0_TOP_BACKEND_TCL) $(B0_TOP_SETTINGS) \
                             CROSSTALK_BUFFERS=$(B0_TOP_CROSSTALK_BUFFERS) $(B0_TOP_HOLD_SETTINGS))
	CROSSTALK_BUFFERS=$(B0_TOP_CROSSTALK_BUFFERS) $(B0_TOP_HOLD_ENV) $(B0_TOP_BACKEND_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/route.tcl 2>&1 \
	  | tee $(B0_TOP_DIR)/6_route.log

$(B0_TOP_DIR)/6_3_eco.odb: $(B0_TOP_DIR)/6_2_route.odb \
                           $(call content,$(B0_TOP_DIR)/stamps/eco,$(TOP_FLOW)/eco.tcl flow/common/clock.tcl \
                           $(TOP_FLOW)/clock_arrival.tcl $(TOP_FLOW)/clock_structure.tcl tools/hold_options.tcl \
                           $(B0_TOP_BACKEND_TCL) $(B0_TOP_SETTINGS) $(B0_TOP_HOLD_SETTINGS) \
                           ECO_HOLD_TARGET=$(B0_TOP_ECO_HOLD_TARGET))
	ECO_HOLD_TARGET=$(B0_TOP_ECO_HOLD_TARGET) $(B0_TOP_HOLD_ENV) $(B0_TOP_BACKEND_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(B0_TOP_DIR)/6_3_eco.log

$(B0_TOP_DIR)/7_final.odb $(B0_TOP_DIR)/7_final.def $(B0_TOP_DIR)/7_final.v &: $(B0_TOP_DIR)/6_3_eco.odb \
                           $(call content,$(B0_TOP_DIR)/stamps/finish,$(TOP_FLOW)/finish.tcl $(B0_TOP_BACKEND_TCL) \
                           $(B0_TOP_SETTINGS))
	$(B0_TOP_BACKEND_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/finish.tcl 2>&1 | tee $(B0_TOP_DIR)/7_finish.log

# Timing by register group and port group
# B0_GROUPS_STAGE names the stage: 4_place and 5_cts are timed on global routes, the routed
# stages on their extracted wires.
B0_GROUPS_STAGE ?= 4_place
B0_GROUPS_REPORT = $(B0_TOP_DIR)/reports/$(B0_GROUPS_STAGE)_groups.rpt
b0-top-groups: $(B0_GROUPS_REPORT)

$(B0_TOP_DIR)/reports/%_groups.rpt: $(B0_TOP_DIR)/%.odb $(B0_TOP_BACKEND_VIEWS) \
                                    $(call content,$(B0_TOP_DIR)/stamps/groups_$(B0_GROUPS_STAGE),$(TOP_FLOW)/timing_groups.tcl \
                                    $(B0_TOP_BACKEND_TCL) $(B0_TOP_SETTINGS))
	@mkdir -p $(dir $@)
	STAGE=$* REPORT_FILE=$@ $(B0_TOP_BACKEND_ENV) $(B0_PNR_TOP) $(TOP_FLOW)/timing_groups.tcl 2>&1 | tee $(B0_TOP_DIR)/$*_groups.log

# Equivalence of the latest stage with B0's RTL
# The proof takes a top file whose folder holds every unit, so B0's file list is copied into one
# folder, with A0's settings of the level otherwise. The same netlist must first end not equivalent
# (exit 1) against a copy of the list with A0's frozen sequencer, which lacks A1's gate before the
# trigger register.
B0_TOP_EQUIV_DIR := $(B0_TOP_DIR)/equiv
B0_TOP_EQUIV_BAD_RTL = $(subst $(B0_RTL_DIR)/awg_sequencer.sv,rtl/awg_sequencer.sv,$(B0_TOP_RTL))
b0_top_equiv = $(EQUIV_RUN) --design $(TOP) --results $(B0_TOP_DIR) \
               $(patsubst rtl/$(TOP).sv,$(B0_TOP_EQUIV_DIR)/$(1)/$(TOP).sv,$(EQUIV_$(TOP)))

b0-top-equiv: $(lastword $(sort $(wildcard $(B0_TOP_DIR)/[0-9]_*.odb)))
	rm -rf $(B0_TOP_EQUIV_DIR)
	mkdir -p $(B0_TOP_EQUIV_DIR)/rtl $(B0_TOP_EQUIV_DIR)/rtl_bad
	cp $(B0_TOP_RTL) $(B0_TOP_EQUIV_DIR)/rtl/
	cp $(B0_TOP_EQUIV_BAD_RTL) $(B0_TOP_EQUIV_DIR)/rtl_bad/
	! cmp -s $(B0_TOP_EQUIV_DIR)/rtl/awg_sequencer.sv $(B0_TOP_EQUIV_DIR)/rtl_bad/awg_sequencer.sv
	$(call b0_top_equiv,rtl_bad) --out $(B0_TOP_EQUIV_DIR)/bad > $(B0_TOP_EQUIV_DIR)/bad.log 2>&1; status=$$?; \
	grep -E '^equiv: .*(Verdict|why|FAIL)' $(B0_TOP_EQUIV_DIR)/bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $(B0_TOP_EQUIV_DIR)/bad.log; then \
	  echo "equiv: FAIL, B0's top did not end NOT-EQUIVALENT to A0's sequencer (exit $$status)"; exit 1; \
	fi
	@echo "equiv: B0's top differs from the RTL with A0's sequencer, as it must"
	$(call b0_top_equiv,rtl) --out $(B0_TOP_EQUIV_DIR)/run 2>&1 | tee $(B0_TOP_EQUIV_DIR)/run.log

clean-b0-top:
	rm -rf $(B0_TOP_DIR)

# Slow edges of the final top, as A0's top-slow-edges does
.PHONY: b0-top-slow-edges
b0-top-slow-edges: $(B0_TOP_DIR)/7_final.odb $(B0_TOP_BACKEND_VIEWS)
	$(B0_TOP_BACKEND_ENV) $(call PNR_AT,1) $(TOP_FLOW)/slow_edges.tcl 2>&1 | grep '^slow edges:'

# Crosstalk bound of the final top, as A0's top-coupling-bound does
.PHONY: b0-top-coupling-bound
b0-top-coupling-bound: $(B0_TOP_DIR)/reports/coupling_bound.txt
	@grep -qx 'result: pass' $< || { echo "b0-top-coupling-bound: $< holds negative slack or no result"; exit 1; }

$(B0_TOP_DIR)/reports/coupling_bound.txt: $(B0_TOP_DIR)/7_final.odb $(B0_TOP_BACKEND_VIEWS) \
                                          $(call content,$(B0_TOP_DIR)/reports/coupling_bound.stamp,$(COUPLING_BOUND_TCL) \
                                          $(B0_TOP_BACKEND_TCL) $(B0_TOP_SETTINGS))
	@mkdir -p $(dir $@)
	! STAGE=7_final REPORT_FILE=$(dir $@)coupling_bound_grounded.txt COUPLING_SPEF=$(COUPLING_BOUND_BAD) $(B0_TOP_BACKEND_ENV) \
	  $(call PNR_AT,$(COUPLING_BOUND_THREADS)) $(TOP_FLOW)/coupling_bound.tcl > $(dir $@)coupling_bound_grounded.log 2>&1
	grep 'holds no coupling capacitor between two nets' $(dir $@)coupling_bound_grounded.log
	STAGE=7_final REPORT_FILE=$@ $(B0_TOP_BACKEND_ENV) $(call PNR_AT,$(COUPLING_BOUND_THREADS)) $(TOP_FLOW)/coupling_bound.tcl \
	  2>&1 | tee $(dir $@)coupling_bound.log

# Hold cells by path group, as A0's top-hold-cells does
.PHONY: b0-top-hold-cells
b0-top-hold-cells:
	$(call hold_cells,$(B0_TOP_DIR),$(B0_TOP_BACKEND_ENV))

# Crosstalk estimate of the final top with timing windows, as A0's top-crosstalk-window does
.PHONY: b0-top-crosstalk-window

# Time the bound again when the hook changes, since its session times the estimate too
$(B0_TOP_DIR)/reports/coupling_bound.txt: $(call content,$(B0_TOP_DIR)/reports/coupling_bound_window.stamp,tools/crosstalk_window.tcl)

b0-top-crosstalk-window: $(B0_TOP_DIR)/reports/crosstalk_window.txt
	@grep -qx 'estimate result: pass' $< || { echo "b0-top-crosstalk-window: $< holds negative slack or no result"; exit 1; }

$(B0_TOP_DIR)/reports/crosstalk_window.txt: $(B0_TOP_DIR)/7_final.odb $(B0_TOP_BACKEND_VIEWS) \
                                            $(call content,$(B0_TOP_DIR)/reports/crosstalk_window.stamp,$(CROSSTALK_WINDOW_TCL) \
                                            $(B0_TOP_BACKEND_TCL) $(B0_TOP_SETTINGS))
	@mkdir -p $(dir $@)
	! STAGE=7_final REPORT_FILE=$(dir $@)crosstalk_window_factor_1.txt CROSSTALK_FACTOR=1 COUPLING_VERDICT=estimate \
	  $(B0_TOP_BACKEND_ENV) $(call PNR_AT,$(COUPLING_BOUND_THREADS)) $(TOP_FLOW)/coupling_bound.tcl \
	  > $(dir $@)crosstalk_window_factor_1.log 2>&1
	grep 'crosstalk estimate equals the reference' $(dir $@)crosstalk_window_factor_1.log
	STAGE=7_final REPORT_FILE=$@ COUPLING_VERDICT=estimate $(B0_TOP_BACKEND_ENV) $(call PNR_AT,$(COUPLING_BOUND_THREADS)) \
	  $(TOP_FLOW)/coupling_bound.tcl 2>&1 | tee $(dir $@)crosstalk_window.log

# Crosstalk trial: B0's final top with chosen nets routed again at wider spacing
# A trial, not part of the release: it copies the level's folder to build/spacing_trial/NETS, routes
# the chosen nets (long, clock or both; flow/top/spacing_trial.tcl) again there and times the copy
# with the crosstalk bound and estimate. Both targets fail while a slack is negative, so their
# reports are kept and the trial goes on.
SPACING_TRIAL_DIR := build/spacing_trial
.PHONY: b0-top-spacing-trial-long b0-top-spacing-trial-clock b0-top-spacing-trial-both
b0-top-spacing-trial-long b0-top-spacing-trial-clock b0-top-spacing-trial-both: b0-top-spacing-trial-%: $(B0_TOP_DIR)/7_final.odb $(B0_TOP_BACKEND_VIEWS)
	rm -rf $(SPACING_TRIAL_DIR)/$*
	mkdir -p $(SPACING_TRIAL_DIR)/$*
	cp -r $(B0_TOP_DIR) $(SPACING_TRIAL_DIR)/$*/awg_top_b0
	rm -f $(SPACING_TRIAL_DIR)/$*/awg_top_b0/reports/coupling_bound* $(SPACING_TRIAL_DIR)/$*/awg_top_b0/reports/crosstalk_window*
	SPACING_NETS=$* $(B0_TOP_BACKEND_ENV) RESULTS_DIR=$(SPACING_TRIAL_DIR)/$*/awg_top_b0 \
	  PARTITION_VIEWS=$(SPACING_TRIAL_DIR)/$*/awg_top_b0/views $(B0_PNR_TOP) $(TOP_FLOW)/spacing_trial.tcl \
	  2>&1 | tee $(SPACING_TRIAL_DIR)/$*/spacing_trial.log
	-$(MAKE) -k b0-top-coupling-bound b0-top-crosstalk-window B0_TOP_DIR=$(SPACING_TRIAL_DIR)/$*/awg_top_b0 \
	  -o $(SPACING_TRIAL_DIR)/$*/awg_top_b0/7_final.odb \
	  -o $(SPACING_TRIAL_DIR)/$*/awg_top_b0/views/awg_partition_ss.lib \
	  -o $(SPACING_TRIAL_DIR)/$*/awg_top_b0/views/awg_partition_ff.lib

# Crosstalk trial: B0's routed top repaired against the router's crosstalk estimate
# A trial, not part of the release: it copies the level's folder to build/estimate_trial, repairs
# its ECO database against the estimate (flow/top/estimate_repair_trial.tcl), finishes the copy and
# times it with the crosstalk bound and estimate, whose targets fail while a slack is negative. It
# stops before routing where the repair takes SLVT past 25% of the cells, as in its one run.
ESTIMATE_TRIAL_DIR := build/estimate_trial/awg_top_b0
.PHONY: b0-top-estimate-trial
b0-top-estimate-trial: $(B0_TOP_DIR)/7_final.odb $(B0_TOP_BACKEND_VIEWS)
	rm -rf $(dir $(ESTIMATE_TRIAL_DIR))
	mkdir -p $(dir $(ESTIMATE_TRIAL_DIR))
	cp -r $(B0_TOP_DIR) $(ESTIMATE_TRIAL_DIR)
	rm -f $(ESTIMATE_TRIAL_DIR)/reports/coupling_bound* $(ESTIMATE_TRIAL_DIR)/reports/crosstalk_window*
	ECO_HOLD_TARGET=$(B0_TOP_ECO_HOLD_TARGET) $(B0_TOP_HOLD_ENV) $(B0_TOP_BACKEND_ENV) RESULTS_DIR=$(ESTIMATE_TRIAL_DIR) \
	  PARTITION_VIEWS=$(ESTIMATE_TRIAL_DIR)/views $(B0_PNR_TOP) $(TOP_FLOW)/estimate_repair_trial.tcl \
	  2>&1 | tee $(dir $(ESTIMATE_TRIAL_DIR))estimate_trial.log
	$(B0_TOP_BACKEND_ENV) RESULTS_DIR=$(ESTIMATE_TRIAL_DIR) PARTITION_VIEWS=$(ESTIMATE_TRIAL_DIR)/views $(B0_PNR_TOP) \
	  $(TOP_FLOW)/finish.tcl 2>&1 | tee $(dir $(ESTIMATE_TRIAL_DIR))finish.log
	-$(MAKE) -k b0-top-coupling-bound b0-top-crosstalk-window B0_TOP_DIR=$(ESTIMATE_TRIAL_DIR) \
	  -o $(ESTIMATE_TRIAL_DIR)/7_final.odb -o $(ESTIMATE_TRIAL_DIR)/views/awg_partition_ss.lib \
	  -o $(ESTIMATE_TRIAL_DIR)/views/awg_partition_ff.lib
