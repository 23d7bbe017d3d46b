# Jinghu-AWG build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow

# Stage inputs by content
# The checkout is laid anew in each session while build/ is kept, so a stage is redone when the
# content of its inputs changes, not their dates. Each stage depends on a stamp whose date moves
# only when the digest of its input files and settings changes.
content = $(shell python3 scripts/stamp.py $(1) $(2))

.PHONY: all partition partition-synth partition-floorplan partition-pdn partition-place \
        partition-def partition-congestion partition-check partition-early partition-images clean-partition \
        partition-cts partition-route partition-eco partition-finish partition-gds

all: partition

# Partition

PARTITION := awg_partition
PARTITION_DIR := build/$(PARTITION)
PARTITION_FLOW := flow/partition
PARTITION_RTL := $(wildcard rtl/*.sv)
PARTITION_SDC := constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc
COMMON_TCL := flow/common/platform.tcl

# Settings that the partition's stage scripts read
# MACRO_ARRANGEMENT is rows or columns (see flow/partition/floorplan.tcl).
MACRO_ARRANGEMENT ?= rows
PARTITION_ENV := DESIGN=$(PARTITION) RESULTS_DIR=$(PARTITION_DIR) FUNC_SDC=constraints/$(PARTITION).func.sdc \
                 MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT)

partition: partition-def partition-check

partition-synth: $(PARTITION_DIR)/1_synth.v
partition-floorplan: $(PARTITION_DIR)/2_floorplan.odb
partition-pdn: $(PARTITION_DIR)/3_pdn.odb
partition-place: $(PARTITION_DIR)/4_place.odb
partition-def: $(PARTITION_DIR)/placed.def

$(PARTITION_DIR)/1_synth.v: $(call content,$(PARTITION_DIR)/stamps/synth,tools/synth_partition.tcl $(PARTITION_RTL) \
                             $(PARTITION_SDC) THREADS=$(THREADS))
	@mkdir -p $(PARTITION_DIR)
	$(SYNTH_PARTITION) $(PARTITION_DIR) $(THREADS) 2>&1 | tee $(PARTITION_DIR)/1_synth.log

# The arrangement is a setting of the stamp, so choosing the other one lays the partition out anew.
$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/1_synth.v \
                                  $(call content,$(PARTITION_DIR)/stamps/floorplan,$(PARTITION_FLOW)/floorplan.tcl \
                                  $(PARTITION_FLOW)/scan.tcl $(PARTITION_FLOW)/config.tcl $(COMMON_TCL) \
                                  constraints/$(PARTITION).func.sdc MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT) THREADS=$(THREADS))
	$(PARTITION_ENV) $(PNR) $(PARTITION_FLOW)/floorplan.tcl 2>&1 | tee $(PARTITION_DIR)/2_floorplan.log

$(PARTITION_DIR)/3_pdn.odb: $(PARTITION_DIR)/2_floorplan.odb \
                            $(call content,$(PARTITION_DIR)/stamps/pdn,$(PARTITION_FLOW)/pdn.tcl $(COMMON_TCL))
	$(PARTITION_ENV) $(PNR) $(PARTITION_FLOW)/pdn.tcl 2>&1 | tee $(PARTITION_DIR)/3_pdn.log

$(PARTITION_DIR)/4_place.odb: $(PARTITION_DIR)/3_pdn.odb \
                              $(call content,$(PARTITION_DIR)/stamps/place,$(PARTITION_FLOW)/place.tcl \
                              $(PARTITION_FLOW)/spares.tcl flow/common/spares.tcl $(PARTITION_FLOW)/scan.tcl $(PARTITION_FLOW)/config.tcl \
                              $(COMMON_TCL) constraints/$(PARTITION).func.sdc)
	$(PARTITION_ENV) $(PNR) $(PARTITION_FLOW)/place.tcl 2>&1 | tee $(PARTITION_DIR)/4_place.log

# The placed DEF is what the early sign-off run and the pictures read.
$(PARTITION_DIR)/placed.def: $(PARTITION_DIR)/4_place.odb $(call content,$(PARTITION_DIR)/stamps/def,flow/common/write_def.tcl)
	$(PARTITION_ENV) STAGE=4_place DEF_FILE=$@ $(PNR) flow/common/write_def.tcl 2>&1 | tee $(PARTITION_DIR)/placed_def.log

# Global route of the placed design, for congestion and wire length
partition-congestion: $(PARTITION_DIR)/4_place.odb
	$(PARTITION_ENV) $(PNR) $(PARTITION_FLOW)/congestion.tcl 2>&1 | tee $(PARTITION_DIR)/4_place_congestion.log

# Hold the placed design to the floorplan and scan targets
partition-check: $(PARTITION_DIR)/4_place.odb
	$(PARTITION_ENV) STAGE=4_place $(PNR) scripts/check_floorplan.tcl

# Constraints and taps on the placed DEF (the sign-off configuration is signoff/awg_partition.toml)
partition-early: $(PARTITION_DIR)/placed.def
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_DIR)/placed.def

# Pictures of the placed DEF
partition-images: $(PARTITION_DIR)/placed.def
	$(PARTITION_ENV) QT_QPA_PLATFORM=offscreen DEF_FILE=$(PARTITION_DIR)/placed.def $(LAYOUT_VIEWER) flow/common/save_images.tcl

# Latest partition stage against the RTL
partition-equiv: equiv-$(PARTITION)

# Clock tree, routing, ECO and finish
# Each stage times both modes at SS and FF, so it gets the shift constraints too. The ECO sits
# between routing and finish: it mends what extraction shows on the routed database and passes the
# database on unchanged when nothing fails, so that fill and the final views come after every edit.
PARTITION_BACKEND_ENV := $(PARTITION_ENV) SHIFT_SDC=constraints/$(PARTITION).shift.sdc
PARTITION_BACKEND_TCL := $(PARTITION_FLOW)/scenes.tcl flow/common/scenes.tcl $(PARTITION_FLOW)/config.tcl $(COMMON_TCL) \
                         $(PARTITION_SDC)

partition-cts: $(PARTITION_DIR)/5_cts.odb
partition-route: $(PARTITION_DIR)/6_2_route.odb
partition-eco: $(PARTITION_DIR)/6_3_eco.odb
partition-finish: $(PARTITION_DIR)/7_final.odb
partition-gds: $(PARTITION_DIR)/7_final.gds

$(PARTITION_DIR)/5_cts.odb: $(PARTITION_DIR)/4_place.odb \
                            $(call content,$(PARTITION_DIR)/stamps/cts,$(PARTITION_FLOW)/cts.tcl flow/common/clock.tcl tools/cts_options.tcl \
                            $(PARTITION_BACKEND_TCL))
	$(PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/cts.tcl 2>&1 | tee $(PARTITION_DIR)/5_cts.log

# The route stops after the global route, with 6_1_global.odb saved, while any gcell edge is over capacity.
$(PARTITION_DIR)/6_2_route.odb: $(PARTITION_DIR)/5_cts.odb \
                                $(call content,$(PARTITION_DIR)/stamps/route,$(PARTITION_FLOW)/route.tcl $(PARTITION_BACKEND_TCL))
	$(PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/route.tcl 2>&1 | tee $(PARTITION_DIR)/6_route.log

# The ECO keeps 10 ps of setup on the extracted wires, since sign-off read the worst input path
# 4.7 ps below the flow.
PARTITION_ECO_SETUP_TARGET := 10
$(PARTITION_DIR)/6_3_eco.odb: $(PARTITION_DIR)/6_2_route.odb \
                              $(call content,$(PARTITION_DIR)/stamps/eco,$(PARTITION_FLOW)/eco.tcl $(PARTITION_BACKEND_TCL) \
                              ECO_SETUP_TARGET=$(PARTITION_ECO_SETUP_TARGET))
	ECO_SETUP_TARGET=$(PARTITION_ECO_SETUP_TARGET) $(PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/eco.tcl 2>&1 \
	  | tee $(PARTITION_DIR)/6_3_eco.log

$(PARTITION_DIR)/7_final.odb $(PARTITION_DIR)/7_final.def $(PARTITION_DIR)/7_final.v &: $(PARTITION_DIR)/6_3_eco.odb \
                              $(call content,$(PARTITION_DIR)/stamps/finish,$(PARTITION_FLOW)/finish.tcl $(PARTITION_BACKEND_TCL))
	$(PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/finish.tcl 2>&1 | tee $(PARTITION_DIR)/7_finish.log

# The GDS is merged from the final DEF and the kit's cell layouts.
# The SRAMs have no layout and stay empty.
PARTITION_SRAMS := fakeram_256x128 fakeram7_64x256
$(PARTITION_DIR)/7_final.gds: $(PARTITION_DIR)/7_final.def $(call content,$(PARTITION_DIR)/stamps/gds,flow/common/gds.py)
	python3 flow/common/gds.py --def $< --out $@ --top $(PARTITION) \
	  $(foreach sram,$(PARTITION_SRAMS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(sram).lef --empty $(sram)) \
	  2>&1 | tee $(PARTITION_DIR)/7_gds.log

# Picture of the routed partition, from its GDS (doc/images/awg_partition.png)
# M4 to M6 are left out, since the straps and long routes hide the cells and SRAMs.
.PHONY: partition-picture
partition-picture: $(PARTITION_DIR)/7_final.gds
	@mkdir -p $(PARTITION_DIR)/images
	$(PYTHON_EXE) scripts/gds_picture.py $< $(PARTITION_DIR)/images/$(PARTITION).png \
	  --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  --hide M4 --hide M5 --hide M6 --width 420

clean-partition:
	rm -rf $(PARTITION_DIR)

include flow/top/top.mk
include eco/eco.mk
include tb/bench.mk

# Run the A1 bad inputs without pipefail
# Their recipe pipes grep into head, and with 40 error lines in the log grep can be cut off by
# head's exit, so pipefail failed the check at random although the bench failed as it must. No
# other line of that recipe is a pipeline.
a1-bad: .SHELLFLAGS := -c
include scripts/checks.mk
include scripts/xor.mk
include scripts/handoff.mk
include flow/b0.mk
include flow/partition/b0.mk
include flow/b0_bench.mk
include flow/top/b0.mk
include flow/b0_signoff.mk

# Scan shift and four-state checks of each level's latest stage
.PHONY: partition-scan-sim top-scan-sim partition-xcheck top-xcheck
partition-scan-sim: scan-sim-$(PARTITION)
top-scan-sim: scan-sim-$(TOP)
partition-xcheck: xcheck-$(PARTITION)
top-xcheck: xcheck-$(TOP)

# Flow results
# The last stage of each level is held to the pending list: slack, supply pins, macros, and once
# routed, unrouted nets and router violations. The checker must also reject a known bad case.
.PHONY: flow-results ci
last_stage = $(basename $(notdir $(lastword $(sort $(wildcard $(1)/[0-9]_*.odb)))))

flow-results:
	$(PARTITION_ENV) LEVEL_FLOW=$(PARTITION_FLOW) STAGE=$(call last_stage,$(PARTITION_DIR)) \
	  RESULTS_FILE=$(PARTITION_DIR)/flow_results.txt $(PNR) flow/common/flow_results.tcl > $(PARTITION_DIR)/flow_results.log 2>&1
	python3 scripts/check_flow_results.py $(PARTITION) $(PARTITION_DIR)/flow_results.txt
	$(TOP_ENV) LEVEL_FLOW=$(TOP_FLOW) STAGE=$(call last_stage,$(TOP_DIR)) \
	  RESULTS_FILE=$(TOP_DIR)/flow_results.txt $(PNR) flow/common/flow_results.tcl > $(TOP_DIR)/flow_results.log 2>&1
	python3 scripts/check_flow_results.py $(TOP) $(TOP_DIR)/flow_results.txt
	! python3 scripts/check_flow_results.py $(PARTITION) tests/cases/flow_results_bad.txt --pending tests/cases/flow_results_bad.pending
	tclsh scripts/test_route_reports.tcl

# Bump plan
# The top's supply feed points for sign-off and the bump table of the integration notes are
# generated from the plan, on the M9 straps that the top's grid stage database holds. The check
# holds the committed feed points to those straps and writes both files again into its own folder
# to compare them with the committed ones. It must first reject a plan with one bump moved, and
# the committed feed points on a grid built with its M9 straps moved by half their pitch.
.PHONY: bump-plan bump-plan-check
BUMP_PLAN := flow/top/bumps.csv
BUMP_STRAPS := $(TOP_DIR)/m9_straps.csv
BUMP_CHECK_DIR := build/checks/bumps

$(BUMP_STRAPS): $(TOP_DIR)/3_pdn.odb $(call content,$(TOP_DIR)/stamps/straps,flow/top/supply_straps.tcl $(COMMON_TCL))
	STAGE=3_pdn STRAP_LAYER=M9 STRAPS_FILE=$@ $(TOP_ENV) $(PNR_TOP) flow/top/supply_straps.tcl 2>&1 | tee $(TOP_DIR)/m9_straps.log

bump-plan: $(BUMP_STRAPS)
	python3 scripts/bump_plan.py --straps $(BUMP_STRAPS) --plan $(BUMP_PLAN) --sources signoff/$(TOP).bumps.toml \
	  --note doc/integration.rst

# The shifted grid is the top's grid stage run again from its floorplan with the M9 offset moved
# by half the strap pitch, so that every VDD strap stands where a VSS strap stood.
$(BUMP_CHECK_DIR)/shifted/m9_straps.csv: $(TOP_DIR)/2_floorplan.odb \
                                         $(call content,$(BUMP_CHECK_DIR)/stamps/shifted,$(TOP_FLOW)/pdn.tcl \
                                         flow/top/supply_straps.tcl $(TOP_COMMON))
	@mkdir -p $(dir $@)
	ln -sf $(abspath $(TOP_DIR)/2_floorplan.odb) $(dir $@)2_floorplan.odb
	sed 's/^set m9_offset 2.0$$/set m9_offset 4.56/' $(TOP_FLOW)/pdn.tcl > $(dir $@)pdn.tcl
	grep -q '^set m9_offset 4.56$$' $(dir $@)pdn.tcl
	$(TOP_ENV) RESULTS_DIR=$(dir $@) $(PNR_TOP) $(dir $@)pdn.tcl > $(dir $@)3_pdn.log 2>&1
	STAGE=3_pdn STRAP_LAYER=M9 STRAPS_FILE=$@ $(TOP_ENV) RESULTS_DIR=$(dir $@) $(PNR_TOP) flow/top/supply_straps.tcl

bump-plan-check: $(BUMP_STRAPS) $(BUMP_CHECK_DIR)/shifted/m9_straps.csv
	@mkdir -p $(BUMP_CHECK_DIR)
	! python3 scripts/bump_plan.py --straps $(BUMP_CHECK_DIR)/shifted/m9_straps.csv --check signoff/$(TOP).bumps.toml \
	  2>&1 | tee $(BUMP_CHECK_DIR)/shifted.log
	grep -q "off their own net's straps" $(BUMP_CHECK_DIR)/shifted.log
	python3 scripts/bump_plan.py --straps $(BUMP_STRAPS) --check signoff/$(TOP).bumps.toml
	sed 's/^\(B3_08,[A-Z]*,[0-9.]*,\)[0-9.]*/\1150.000/' $(BUMP_PLAN) > $(BUMP_CHECK_DIR)/moved.csv
	cp doc/integration.rst $(BUMP_CHECK_DIR)/moved.rst
	python3 scripts/bump_plan.py --straps $(BUMP_STRAPS) --plan $(BUMP_CHECK_DIR)/moved.csv \
	  --sources $(BUMP_CHECK_DIR)/moved.toml --note $(BUMP_CHECK_DIR)/moved.rst
	! cmp <(grep -v '^#' signoff/$(TOP).bumps.toml) <(grep -v '^#' $(BUMP_CHECK_DIR)/moved.toml)
	! cmp doc/integration.rst $(BUMP_CHECK_DIR)/moved.rst
	cp doc/integration.rst $(BUMP_CHECK_DIR)/integration.rst
	python3 scripts/bump_plan.py --straps $(BUMP_STRAPS) --plan $(BUMP_PLAN) --sources $(BUMP_CHECK_DIR)/sources.toml \
	  --note $(BUMP_CHECK_DIR)/integration.rst
	cmp signoff/$(TOP).bumps.toml $(BUMP_CHECK_DIR)/sources.toml
	cmp doc/integration.rst $(BUMP_CHECK_DIR)/integration.rst
	@echo "bumps: PASS, the feed points lie on the grid's straps and match the plan, and so does the bump table"

# Bump pitch study
# Coarser checkerboard plans are written by the same generator, and the top's power and IR
# checks run on each with its feed points in a configuration of its own, which is the top's with
# the study's feed points in place of the plan's. A drop over the limit fails that run but not
# the study, whose summary fails only where a run gave no drop. The partition counts with the
# power of the sign-off run that BUMP_STUDY_PARTITION_REPORT names. BUMP_STUDY_CONFIG names the
# top's configuration (B0's top shares the plan and the grid), and BUMP_STUDY_DIR the folder.
.PHONY: bump-pitch-study
BUMP_STUDY_DIR ?= build/bump_study
BUMP_STUDY_CONFIG ?= signoff/$(TOP).toml
BUMP_STUDY_PITCHES ?= 90 150
BUMP_STUDY_PAD ?= 20
BUMP_STUDY_PARTITION_REPORT ?= build/signoff/$(PARTITION)/report.json
BUMP_STUDY_RUNS := $(foreach pitch,$(BUMP_STUDY_PITCHES),$(BUMP_STUDY_DIR)/pitch_$(pitch)_pad_$(BUMP_STUDY_PAD))

.PRECIOUS: $(BUMP_STUDY_DIR)/pitch_%/$(TOP).toml

bump-pitch-study: $(addsuffix /signoff/report.json,$(BUMP_STUDY_RUNS))
	python3 scripts/bump_pitch_study.py $(BUMP_STUDY_RUNS)

$(BUMP_STUDY_DIR)/pitch_%/$(TOP).toml: $(BUMP_STRAPS) scripts/bump_plan.py $(BUMP_STUDY_CONFIG)
	@mkdir -p $(dir $@)
	python3 scripts/bump_plan.py --straps $(BUMP_STRAPS) --plan $(dir $@)bumps.csv \
	  --pitch $(word 1,$(subst _pad_, ,$*)) --pad $(word 2,$(subst _pad_, ,$*)) --sources $(dir $@)$(TOP).bumps.toml
	sed -e 's#"signoff/$(TOP).bumps.toml"#"$(dir $@)$(TOP).bumps.toml"#' \
	  -e '/^name = "$(PARTITION)"$$/a report = "$(BUMP_STUDY_PARTITION_REPORT)"' $(BUMP_STUDY_CONFIG) > $@
	grep -q '"$(dir $@)$(TOP).bumps.toml"' $@
	grep -q '^report = ' $@

$(BUMP_STUDY_DIR)/pitch_%/signoff/report.json: $(BUMP_STUDY_DIR)/pitch_%/$(TOP).toml
	-signoff run $< --only power,ir -j $(TOP_THREADS) --out $(dir $@) 2>&1 | tee $(BUMP_STUDY_DIR)/pitch_$*/signoff.log

# Continuous integration, the test command of the README
ci:
	python3 scripts/run_ci.py

# Trials of the A1 changes on the final databases
# Each finds its A0 hook by name, joins the nearest spare cells to it, routes the touched nets
# again in place and times the change on extracted wires. The trial's database stays beside the
# report and is never used by the A0 flow.
.PHONY: a1-trial
A1_TRIAL_TCL := flow/common/a1_trial.tcl flow/common/scenes.tcl $(COMMON_TCL)
# The figures are held to the pending list, and the checker must also reject a known bad case.
a1-trial: $(PARTITION_DIR)/a1_trial/a1_trial.txt $(TOP_DIR)/a1_trial/a1_trial.txt
	@cat $^
	python3 scripts/check_a1_trial.py $^
	! python3 scripts/check_a1_trial.py tests/cases/a1_trial_bad.txt --pending tests/cases/a1_trial_bad.pending

$(PARTITION_DIR)/a1_trial/a1_trial.txt: $(PARTITION_DIR)/7_final.odb \
                                        $(call content,$(PARTITION_DIR)/stamps/a1_trial,$(A1_TRIAL_TCL) $(PARTITION_BACKEND_TCL))
	@mkdir -p $(dir $@)
	CHANGE=rounding STAGE=7_final REPORT_FILE=$@ $(PARTITION_BACKEND_ENV) $(PNR) flow/common/a1_trial.tcl 2>&1 \
	  | tee $(dir $@)a1_trial.log

$(TOP_DIR)/a1_trial/a1_trial.txt: $(TOP_DIR)/7_final.odb $(TOP_BACKEND_VIEWS) \
                                  $(call content,$(TOP_DIR)/stamps/a1_trial,$(A1_TRIAL_TCL) $(TOP_BACKEND_TCL))
	@mkdir -p $(dir $@)
	CHANGE=busy_gate STAGE=7_final REPORT_FILE=$@ $(TOP_BACKEND_ENV) $(PNR_TOP) flow/common/a1_trial.tcl 2>&1 \
	  | tee $(dir $@)a1_trial.log

# Flat timing across the hierarchy
# Both final netlists are linked, each partition copy reads the partition's extracted wires under
# its instance, and both modes are timed at SS and at FF, a session each. The figures are held to
# the pending list, and the checker must also reject a known bad case.
.PHONY: flat-timing
FLAT_DIR := build/flat
FLAT_ENV = DESIGN=$(TOP) RESULTS_DIR=$(FLAT_DIR) FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=constraints/$(TOP).shift.sdc \
           TOP_NETLIST=$(TOP_HANDOFF)/$(TOP).v PARTITION_NETLIST=$(TOP_VIEWS)/awg_partition.v
flat-timing: $(FLAT_DIR)/flat_ss.txt $(FLAT_DIR)/flat_ff.txt
	python3 scripts/check_flat_timing.py $^
	! python3 scripts/check_flat_timing.py tests/cases/flat_timing_bad.txt --pending tests/cases/flat_timing_bad.pending

$(FLAT_DIR)/flat_%.txt: $(TOP_HANDOFF)/$(TOP)_%.lib $(TOP_HANDOFF)/$(TOP)_ss.lib $(TOP_VIEWS)/awg_partition_%.lib \
                        $(TOP_VIEWS)/awg_partition_ss.lib \
                        $(call content,$(FLAT_DIR)/stamps/flat,scripts/flat_timing.tcl flow/common/scenes.tcl $(COMMON_TCL) $(TOP_SDC))
	@mkdir -p $(FLAT_DIR)
	CORNER=$* TOP_SPEF=$(TOP_HANDOFF)/$(TOP)_$*.spef PARTITION_SPEF=$(TOP_VIEWS)/awg_partition_$*.spef RESULTS_FILE=$@ \
	  $(FLAT_ENV) $(PNR_TOP) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/flat_$*.log

# Flat timing of A1
# The same check on the A1 stage netlists and wires, from the A1 hand-off views of both levels.
.PHONY: flat-timing-a1
FLAT_A1_DIR := build/flat_a1
FLAT_A1_ENV = DESIGN=$(TOP) RESULTS_DIR=$(FLAT_A1_DIR) FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=constraints/$(TOP).shift.sdc \
              TOP_NETLIST=$(HANDOFF_A1_TOP_VIEWS)/$(TOP).v PARTITION_NETLIST=$(HANDOFF_A1_PARTITION_VIEWS)/awg_partition.v
flat-timing-a1: $(FLAT_A1_DIR)/flat_ss.txt $(FLAT_A1_DIR)/flat_ff.txt
	python3 scripts/check_flat_timing.py $^

$(FLAT_A1_DIR)/flat_%.txt: $(HANDOFF_A1_TOP_VIEWS)/$(TOP)_%.lib $(HANDOFF_A1_TOP_VIEWS)/$(TOP)_ss.lib \
                           $(HANDOFF_A1_PARTITION_VIEWS)/awg_partition_%.lib $(HANDOFF_A1_PARTITION_VIEWS)/awg_partition_ss.lib \
                           $(call content,$(FLAT_A1_DIR)/stamps/flat,scripts/flat_timing.tcl flow/common/scenes.tcl $(COMMON_TCL) $(TOP_SDC))
	@mkdir -p $(FLAT_A1_DIR)
	CORNER=$* TOP_SPEF=$(HANDOFF_A1_TOP_VIEWS)/$(TOP)_$*.spef PARTITION_SPEF=$(HANDOFF_A1_PARTITION_VIEWS)/awg_partition_$*.spef \
	  RESULTS_FILE=$@ $(FLAT_A1_ENV) $(PNR_TOP) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_A1_DIR)/flat_$*.log

# Sign-off of both revisions at both levels
# Every level of A0 is rebuilt to GDS as needed, and the sign-off command runs whole on the
# partition and then on the top, one run at a time, since the top's levels check reads the
# partition's run. The ECO stages then build A1 from A0's final databases, and A1 is signed off
# the same way, with its design descriptions reading the A1 copy of the RTL (make a1-rtl). The project's own checks follow: those of A0, then A1's comparison with A0, the
# equivalence of its stage netlists, its tests with the core probes, its flat timing and the
# hand-off views of both revisions. Each sign-off run is recorded in runs/signoff.csv, and the
# comparison reports are copied to runs/xor/.
.PHONY: signoff signoff-a0-checks signoff-a1-checks
# The sign-off runs take seven cores, which keeps the top's within memory.
SIGNOFF_CORES := 7
signoff: partition partition-gds top top-gds top-handoff
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_CORES) --record
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --record
	$(MAKE) a1-rtl partition-a1 top-a1
	signoff run signoff/$(PARTITION)_a1.toml -j $(SIGNOFF_CORES) --record
	signoff run signoff/$(TOP)_a1.toml -j $(SIGNOFF_CORES) --record
	$(MAKE) signoff-a0-checks
	$(MAKE) signoff-a1-checks

signoff-a0-checks:
	$(MAKE) flat-timing a1-trial partition-equiv top-equiv partition-scan-sim top-scan-sim \
	  partition-xcheck top-xcheck flow-results top-check spare-coverage clock-levels dr5-bench dr5-bad bump-plan-check

signoff-a1-checks:
	$(MAKE) xor-a1 xor-record partition-a1-equiv top-a1-equiv a1-spare-coverage a1-bench a1-bad flat-timing-a1 handoff \
	  handoff-sdc-check
