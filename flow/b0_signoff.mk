# Sign-off of revision B0

.PHONY: signoff-b0 signoff-b0-checks b0-top-gds b0-top-handoff b0-handoff b0-partition-early \
        b0-top-early b0-flat-timing b0-clock-levels b0-spare-coverage b0-flow-results b0-partition-scan-sim \
        b0-top-scan-sim b0-partition-xcheck b0-top-xcheck b0-sim-checks b0-handoff-sdc-check b0-handoff-sdc-check-bad \
        b0-handoff-sdc-sessions b0-bump-plan-check

# GDS of the top
# The partition's GDS is made by flow/partition/b0.mk. The top merges the GDS of the partition
# whose views it was built with: B0's own, or release 1.1's when B0_TOP_VIEWS names the study views.
b0-top-gds: $(B0_TOP_DIR)/7_final.gds

B0_TOP_PARTITION_GDS ?= $(if $(filter $(B0_TOP_STUDY_VIEWS),$(B0_TOP_VIEWS)),$(PARTITION_DIR),$(B0_PARTITION_DIR))/7_final.gds

$(B0_TOP_DIR)/7_final.gds: $(B0_TOP_DIR)/7_final.def $(B0_TOP_PARTITION_GDS) $(B0_TOP_VIEWS)/$(PARTITION).lef \
                           $(call content,$(B0_TOP_DIR)/stamps/gds,flow/common/gds.py B0_TOP_PARTITION_GDS=$(B0_TOP_PARTITION_GDS))
	python3 flow/common/gds.py --def $< --out $@ --top $(TOP) --lef $(B0_TOP_VIEWS)/$(PARTITION).lef \
	  --merge $(B0_TOP_PARTITION_GDS) 2>&1 | tee $(B0_TOP_DIR)/7_gds.log

# Top views
# The top's own views of each corner, from its final database with the partition views that it was
# built with, a session per corner and the abstract with the slow one.
B0_TOP_HANDOFF := $(B0_TOP_DIR)/handoff
B0_TOP_HANDOFF_ENV = DESIGN=$(TOP) RESULTS_DIR=$(B0_TOP_DIR) FUNC_SDC=$(B0_TOP_FUNC_SDC) VIEWS_STAGE=7_final \
                     VIEWS_DIR=$(B0_TOP_HANDOFF) MACRO_LIBS=$(B0_TOP_VIEWS)/$(PARTITION)_CORNER.lib
B0_TOP_PARTITION_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(B0_TOP_VIEWS)/$(PARTITION)_$(corner).lib)
B0_TOP_HANDOFF_STAMP = $(call content,$(B0_TOP_DIR)/stamps/handoff,flow/common/write_views.tcl $(B0_TOP_FUNC_SDC) \
                       $(B0_TOP_SETTINGS))
b0-top-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(B0_TOP_HANDOFF)/$(TOP)_$(corner).lib)

$(B0_TOP_HANDOFF)/$(TOP)_ss.lib $(B0_TOP_HANDOFF)/$(TOP).lef &: $(B0_TOP_DIR)/7_final.odb $(B0_TOP_PARTITION_LIBS) \
                                                               $(B0_TOP_HANDOFF_STAMP)
	@mkdir -p $(B0_TOP_HANDOFF)
	CORNER=ss $(B0_TOP_HANDOFF_ENV) $(B0_PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(B0_TOP_HANDOFF)/views_ss.log

$(B0_TOP_HANDOFF)/$(TOP)_%.lib: $(B0_TOP_DIR)/7_final.odb $(B0_TOP_PARTITION_LIBS) $(B0_TOP_HANDOFF_STAMP)
	@mkdir -p $(B0_TOP_HANDOFF)
	CORNER=$* $(B0_TOP_HANDOFF_ENV) $(B0_PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(B0_TOP_HANDOFF)/views_$*.log

# Hand-off folders
# The partition's folder takes the views written from B0's own partition, and the top's its own views.
b0-handoff: $(HANDOFF_DIR)/B0/$(PARTITION)/SHA256SUMS $(HANDOFF_DIR)/B0/$(TOP)/SHA256SUMS

$(eval $(call handoff_folder,B0,$(PARTITION),$(B0_PARTITION_DIR),7_final,$(B0_TOP_PARTITION_VIEWS),$(HANDOFF_SRAM_LIBS),$(PARTITION)_b0))
$(eval $(call handoff_folder,B0,$(TOP),$(B0_TOP_DIR),7_final,$(B0_TOP_HANDOFF),$(B0_TOP_VIEWS)/$(PARTITION)_CORNER.lib,$(TOP)_b0))

# Hand-off constraints against B0's own
# The rule of A0's check at SS, TT and FF on B0's folders, the top timed with the partition views
# that it was built with. The bad cases at each corner are the functional files of the other two
# corners, a file whose tx_valid[0] or smp_valid counts from another register, a file without one
# derate and a file of the top without the uncertainty between its clocks.
HANDOFF_CHECK_SUFFIX_B0 := _b0
B0_HANDOFF_CHECK_CASES := $(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(PARTITION) $(TOP),\
                          $(foreach mode,$(HANDOFF_MODES),B0/$(corner)/$(level).$(mode).$(corner).handoff)))
B0_HANDOFF_CHECK_BAD_CASES := $(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(PARTITION) $(TOP),\
                              $(foreach other,$(filter-out $(corner),$(HANDOFF_CORNERS)),B0/$(corner)/$(level).func.$(other).handoff) \
                              B0/$(corner)/$(level).func.reference.bad B0/$(corner)/$(level).func.derate.bad) \
                              B0/$(corner)/$(TOP).func.crossing.bad)

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_level,B0,$(PARTITION),$(corner),$(HANDOFF_SRAM_LIBS),$(PARTITION)_b0))\
  $(eval $(call handoff_check_level,B0,$(TOP),$(corner),$(B0_TOP_VIEWS)/$(PARTITION)_CORNER.lib,$(TOP)_b0))\
  $(foreach level,$(PARTITION) $(TOP),$(eval $(call handoff_check_faults,B0,$(level),$(corner)))))

b0-handoff-sdc-sessions: $(call handoff_case_sessions,$(B0_HANDOFF_CHECK_CASES) $(B0_HANDOFF_CHECK_BAD_CASES))

b0-handoff-sdc-check: b0-handoff-sdc-check-bad
	@status=0; $(foreach case,$(B0_HANDOFF_CHECK_CASES),\
	  $(call handoff_check_compare,$(case)) || status=1;) \
	  cat $(addprefix $(HANDOFF_CHECK_DIR)/,$(addsuffix .report,$(B0_HANDOFF_CHECK_CASES))) > $(HANDOFF_CHECK_DIR)/check_b0.log; \
	  grep -h "^PASS\|^FAIL" $(HANDOFF_CHECK_DIR)/check_b0.log; exit $$status
	test $$(grep -c "^PASS" $(HANDOFF_CHECK_DIR)/check_b0.log) -eq $(words $(B0_HANDOFF_CHECK_CASES))
	@echo "handoff sdc: B0 PASS, $(words $(B0_HANDOFF_CHECK_CASES)) files at their own corner, $(words $(B0_HANDOFF_CHECK_BAD_CASES)) bad files rejected"

b0-handoff-sdc-check-bad: b0-handoff
	$(MAKE) -j $(HANDOFF_CHECK_JOBS) b0-handoff-sdc-sessions
	@$(call handoff_check_rejected,$(B0_HANDOFF_CHECK_BAD_CASES),$(HANDOFF_CHECK_DIR)/check_b0_bad.log)

# Early sign-off of each placed DEF
b0-partition-early: $(B0_PARTITION_DIR)/placed.def
	signoff run signoff/$(PARTITION)_b0.toml --early $(B0_PARTITION_DIR)/placed.def

b0-top-early: $(B0_TOP_DIR)/placed.def
	signoff run signoff/$(TOP)_b0.toml --early $(B0_TOP_DIR)/placed.def

# Flat timing
# Both final netlists of B0 are linked as in A0's check, both modes at SS and FF, a session each.
# No pending row can excuse B0, whose flat timing must be non-negative everywhere, so the figures
# are held to an empty list.
B0_FLAT_DIR := build/flat_b0
B0_FLAT_ENV = DESIGN=$(TOP) RESULTS_DIR=$(B0_FLAT_DIR) FUNC_SDC=$(B0_TOP_FUNC_SDC) SHIFT_SDC=$(B0_TOP_SHIFT_SDC) \
              TOP_NETLIST=$(B0_TOP_HANDOFF)/$(TOP).v PARTITION_NETLIST=$(B0_TOP_VIEWS)/$(PARTITION).v
b0-flat-timing: $(B0_FLAT_DIR)/flat_ss.txt $(B0_FLAT_DIR)/flat_ff.txt
	! python3 scripts/check_flat_timing.py tests/cases/flat_timing_bad.txt --pending tests/cases/flat_timing_bad.pending
	python3 scripts/check_flat_timing.py $^ --pending /dev/null

$(B0_FLAT_DIR)/flat_%.txt: $(B0_TOP_HANDOFF)/$(TOP)_%.lib $(B0_TOP_HANDOFF)/$(TOP)_ss.lib $(B0_TOP_VIEWS)/$(PARTITION)_%.lib \
                           $(B0_TOP_VIEWS)/$(PARTITION)_ss.lib \
                           $(call content,$(B0_FLAT_DIR)/stamps/flat,scripts/flat_timing.tcl flow/common/scenes.tcl $(COMMON_TCL) \
                           $(B0_TOP_SDC) $(B0_TOP_SETTINGS))
	@mkdir -p $(B0_FLAT_DIR)
	CORNER=$* TOP_SPEF=$(B0_TOP_HANDOFF)/$(TOP)_$*.spef PARTITION_SPEF=$(B0_TOP_VIEWS)/$(PARTITION)_$*.spef RESULTS_FILE=$@ \
	  $(B0_FLAT_ENV) $(B0_PNR_TOP) scripts/flat_timing.tcl 2>&1 | tee $(B0_FLAT_DIR)/flat_$*.log

# Clock check across both levels and spare coverage
# A0's checks with B0's views, constraints and layouts, into a folder of their own, bad cases
# included. The top's channel case strips the spare gates round a repeater of B0's final DEF.
B0_CHECKS_DIR := build/checks/b0
B0_CLOCK_LEVELS_SETTINGS = CHECKS_DIR=$(B0_CHECKS_DIR) CLOCK_LEVELS_SDC=$(B0_TOP_FUNC_SDC) \
                           CLOCK_LEVELS_TOP_VIEWS=$(B0_TOP_HANDOFF) CLOCK_LEVELS_PARTITION_VIEWS=$(B0_TOP_VIEWS)
B0_SPARE_SETTINGS = CHECKS_DIR=$(B0_CHECKS_DIR) SPARE_PARTITION_LAYOUT=$(B0_PARTITION_DIR)/7_final.odb \
                    SPARE_TOP_LAYOUT=$(B0_TOP_DIR)/7_final.odb SPARE_TOP_DEF=$(B0_TOP_DIR)/7_final.def \
                    SPARE_PARTITION_LEF=$(B0_TOP_VIEWS)/$(PARTITION).lef

b0-clock-levels: $(foreach corner,ss ff,$(B0_TOP_HANDOFF)/$(TOP)_$(corner).lib $(B0_TOP_VIEWS)/$(PARTITION)_$(corner).lib)
	$(MAKE) clock-levels $(B0_CLOCK_LEVELS_SETTINGS)

b0-spare-coverage: $(B0_PARTITION_DIR)/7_final.odb $(B0_TOP_DIR)/7_final.odb $(B0_TOP_DIR)/7_final.def \
                   $(B0_TOP_VIEWS)/$(PARTITION).lef
	$(MAKE) spare-coverage $(B0_SPARE_SETTINGS)

# Flow results
# The last stage of each B0 level is held to the pending list under the level's own name
# (flow_setup_awg_partition_b0 and so on), after the checker has rejected the known bad case. Both
# levels are judged even when the first fails.
B0_PARTITION_RESULTS_STAGE = $(call last_stage,$(B0_PARTITION_DIR))
B0_TOP_RESULTS_STAGE = $(call last_stage,$(B0_TOP_DIR))

b0-flow-results:
	! python3 scripts/check_flow_results.py $(PARTITION) tests/cases/flow_results_bad.txt --pending tests/cases/flow_results_bad.pending
	@test -n "$(B0_PARTITION_RESULTS_STAGE)" || { echo "flow results: no stage database in $(B0_PARTITION_DIR)"; exit 1; }
	@test -n "$(B0_TOP_RESULTS_STAGE)" || { echo "flow results: no stage database in $(B0_TOP_DIR)"; exit 1; }
	$(B0_PARTITION_ENV) LEVEL_FLOW=$(PARTITION_FLOW) STAGE=$(B0_PARTITION_RESULTS_STAGE) \
	  RESULTS_FILE=$(B0_PARTITION_DIR)/flow_results.txt $(call PNR_AT,$(B0_THREADS)) flow/common/flow_results.tcl \
	  > $(B0_PARTITION_DIR)/flow_results.log 2>&1
	$(B0_TOP_ENV) LEVEL_FLOW=$(TOP_FLOW) STAGE=$(B0_TOP_RESULTS_STAGE) \
	  RESULTS_FILE=$(B0_TOP_DIR)/flow_results.txt $(B0_PNR_TOP) flow/common/flow_results.tcl > $(B0_TOP_DIR)/flow_results.log 2>&1
	@status=0; \
	python3 scripts/check_flow_results.py $(PARTITION)_b0 $(B0_PARTITION_DIR)/flow_results.txt || status=1; \
	python3 scripts/check_flow_results.py $(TOP)_b0 $(B0_TOP_DIR)/flow_results.txt || status=1; \
	exit $$status

# Scan shift and four-state simulation
# Each level's final netlist runs with B0's sources, and the top with the netlist of the partition
# whose views it was built with, which the slow view's session writes. The bad input runs first: the shift must fail with the clock pin
# of one output register tied low, and the four-state run with its data pin unknown, each in the
# simulation and not before it.
B0_SIM_DIR := build/sim_checks/b0
B0_SIM_PARTITION_NETLIST ?= $(B0_PARTITION_DIR)/7_final.v
B0_SIM_TOP_NETLIST ?= $(B0_TOP_DIR)/7_final.v
B0_SIM_BLOCK_NETLIST = $(B0_TOP_VIEWS)/$(PARTITION).v
B0_SIM_FAULT_$(PARTITION) := --instance 'u_lane_output.smp_valid$$'
B0_SIM_FAULT_$(TOP) := --instance 'u_output_stage.tx_valid[0]$$'
B0_SIM_NETLISTS_$(PARTITION) = --netlist $(PARTITION)=$(1)
B0_SIM_NETLISTS_$(TOP) = --netlist $(TOP)=$(1) --netlist $(PARTITION)=$(B0_SIM_BLOCK_NETLIST)

# LEVEL CHECK NETLIST RUN_FOLDER
b0_sim_check = $(SIM_CHECK) --check $(2) --level $(1) $(SIM_$(1)) --design designs/$(1)_b0.json \
               $(call B0_SIM_NETLISTS_$(1),$(3)) --out $(4)

# LEVEL CHECK NETLIST PIN VALUE FAILED_RUN
define b0_sim_target
	@mkdir -p $(B0_SIM_DIR)/$(1)/$(2)_bad
	python3 scripts/netlist_fault.py $(3) $(B0_SIM_DIR)/$(1)/$(2)_bad/$(1)_fault.v $(B0_SIM_FAULT_$(1)) --pin $(4) --value "$(5)"
	@if $(call b0_sim_check,$(1),$(2),$(B0_SIM_DIR)/$(1)/$(2)_bad/$(1)_fault.v,$(B0_SIM_DIR)/$(1)/$(2)_bad) \
	  > $(B0_SIM_DIR)/$(1)/$(2)_bad.log 2>&1; then \
	  echo "sim-check: FAIL, B0 $(1) $(2) passed with the faulty netlist"; exit 1; \
	fi; \
	grep "^sim-check: .*: $(6): FAIL" $(B0_SIM_DIR)/$(1)/$(2)_bad.log \
	  || { tail -20 $(B0_SIM_DIR)/$(1)/$(2)_bad.log; echo "sim-check: FAIL, B0 $(1) $(2) failed before its simulation"; exit 1; }
	@echo "sim-check: B0 $(1) $(2) rejected the faulty netlist, as it must"
	$(call b0_sim_check,$(1),$(2),$(3),$(B0_SIM_DIR)/$(1)/$(2))
endef

b0-sim-checks: b0-partition-scan-sim b0-top-scan-sim b0-partition-xcheck b0-top-xcheck

b0-partition-scan-sim: $(B0_SIM_PARTITION_NETLIST)
	$(call b0_sim_target,$(PARTITION),scan,$(B0_SIM_PARTITION_NETLIST),CLK,1'b0,scan shift)

b0-top-scan-sim: $(B0_SIM_TOP_NETLIST) $(B0_TOP_VIEWS)/$(PARTITION)_ss.lib
	$(call b0_sim_target,$(TOP),scan,$(B0_SIM_TOP_NETLIST),CLK,1'b0,scan shift)

b0-partition-xcheck: $(B0_SIM_PARTITION_NETLIST)
	$(call b0_sim_target,$(PARTITION),xcheck,$(B0_SIM_PARTITION_NETLIST),D,1'bx,netlist from X)

b0-top-xcheck: $(B0_SIM_TOP_NETLIST) $(B0_TOP_VIEWS)/$(PARTITION)_ss.lib
	$(call b0_sim_target,$(TOP),xcheck,$(B0_SIM_TOP_NETLIST),D,1'bx,netlist from X)

# Bump plan on B0's grid
# B0's top takes A0's bump plan and its feed points (signoff/awg_top.bumps.toml). The check reads
# the M9 straps from B0's own grid stage database, so that a grid that moves in B0 fails here, and
# must first reject the same feed points on B0's grid built again with its M9 straps moved by half
# their pitch, so that every VDD strap stands where a VSS strap stood.
B0_BUMP_STRAPS := $(B0_TOP_DIR)/m9_straps.csv
B0_BUMP_CHECK_DIR := build/checks/b0_bumps

$(B0_BUMP_STRAPS): $(B0_TOP_DIR)/3_pdn.odb \
                   $(call content,$(B0_TOP_DIR)/stamps/straps,flow/top/supply_straps.tcl $(COMMON_TCL) $(B0_TOP_SETTINGS))
	STAGE=3_pdn STRAP_LAYER=M9 STRAPS_FILE=$@ $(B0_TOP_ENV) $(B0_PNR_TOP) flow/top/supply_straps.tcl 2>&1 \
	  | tee $(B0_TOP_DIR)/m9_straps.log

$(B0_BUMP_CHECK_DIR)/shifted/m9_straps.csv: $(B0_TOP_DIR)/2_floorplan.odb \
                                            $(call content,$(B0_BUMP_CHECK_DIR)/stamps/shifted,$(TOP_FLOW)/pdn.tcl \
                                            flow/top/supply_straps.tcl $(TOP_COMMON) $(B0_TOP_SETTINGS))
	@mkdir -p $(dir $@)
	ln -sf $(abspath $(B0_TOP_DIR)/2_floorplan.odb) $(dir $@)2_floorplan.odb
	sed 's/^set m9_offset 2.0$$/set m9_offset 4.56/' $(TOP_FLOW)/pdn.tcl > $(dir $@)pdn.tcl
	grep -q '^set m9_offset 4.56$$' $(dir $@)pdn.tcl
	$(B0_TOP_ENV) RESULTS_DIR=$(dir $@) $(B0_PNR_TOP) $(dir $@)pdn.tcl > $(dir $@)3_pdn.log 2>&1
	STAGE=3_pdn STRAP_LAYER=M9 STRAPS_FILE=$@ $(B0_TOP_ENV) RESULTS_DIR=$(dir $@) $(B0_PNR_TOP) flow/top/supply_straps.tcl

b0-bump-plan-check: $(B0_BUMP_STRAPS) $(B0_BUMP_CHECK_DIR)/shifted/m9_straps.csv
	@mkdir -p $(B0_BUMP_CHECK_DIR)
	! python3 scripts/bump_plan.py --straps $(B0_BUMP_CHECK_DIR)/shifted/m9_straps.csv --check signoff/$(TOP).bumps.toml \
	  2>&1 | tee $(B0_BUMP_CHECK_DIR)/shifted.log
	grep -q "off their own net's straps" $(B0_BUMP_CHECK_DIR)/shifted.log
	python3 scripts/bump_plan.py --straps $(B0_BUMP_STRAPS) --check signoff/$(TOP).bumps.toml
	@echo "b0 bumps: PASS, the feed points lie on B0's own M9 straps of their net, and not on the shifted grid's"

# Whole sign-off of B0
# Both levels are built to GDS, views and hand-off folders as needed, and the sign-off command runs
# whole on the partition and then on the top, one run at a time, since the top's levels check
# reads the partition's run. B0's own checks and its bench runs follow. A0 and A1 are signed off
# by make signoff.
signoff-b0: b0-partition-def b0-partition-gds b0-top-views b0-top-check b0-top-gds b0-top-handoff b0-handoff
	signoff run signoff/$(PARTITION)_b0.toml -j $(SIGNOFF_CORES) --record
	signoff run signoff/$(TOP)_b0.toml -j $(SIGNOFF_CORES) --record
	$(MAKE) signoff-b0-checks

signoff-b0-checks:
	$(MAKE) b0-partition-equiv b0-top-equiv b0-sim-checks b0-flat-timing b0-clock-levels b0-spare-coverage \
	  b0-flow-results b0-top-check b0-handoff-sdc-check b0-bump-plan-check b0-bench
