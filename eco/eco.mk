# Revision A1 sources

# A1 RTL
# A1 is a metal change of A0, whose RTL stays in rtl/ unchanged. The A1 copy is rtl/ with both
# patches applied: the partition's touches only the partition, and the top contains the partition,
# so one copy serves both levels. A patch that needs an offset or fuzz to apply fails, because the
# frozen RTL it was written against has changed.
.PHONY: a1-rtl
A1_DIR := build/a1
A1_RTL_DIR := $(A1_DIR)/rtl
A1_PATCHES := eco/awg_partition_a1.patch eco/awg_top_a1.patch

# Each level's file list is the one of its design description, read from the copy.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
A1_PARTITION_RTL := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(call design_files,designs/awg_partition.json))
A1_TOP_RTL := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(call design_files,designs/awg_top.json))

a1-rtl: $(A1_DIR)/awg_partition.f $(A1_DIR)/awg_top.f

$(A1_DIR)/awg_partition.f $(A1_DIR)/awg_top.f &: $(call content,$(A1_DIR)/stamps/rtl,$(wildcard rtl/*.sv rtl/macros/*.sv) \
                                                  $(A1_PATCHES) designs/awg_partition.json designs/awg_top.json)
	rm -rf $(A1_RTL_DIR) $(A1_DIR)/awg_partition.f $(A1_DIR)/awg_top.f
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_RTL_DIR)
	@for patch in $(A1_PATCHES); do \
	  echo "a1-rtl: applying $$patch"; \
	  if ! patch -d $(A1_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch > $(A1_DIR)/patch.log 2>&1 \
	     || grep -q -i -E "offset|fuzz|reject" $(A1_DIR)/patch.log; then \
	    cat $(A1_DIR)/patch.log; echo "a1-rtl: $$patch does not apply cleanly to rtl/"; rm -rf $(A1_RTL_DIR); exit 1; \
	  fi; \
	  cat $(A1_DIR)/patch.log; \
	done
	@for file in $(A1_TOP_RTL); do test -f $$file || { echo "a1-rtl: $$file is missing"; exit 1; }; done
	@printf '%s\n' $(A1_PARTITION_RTL) > $(A1_DIR)/awg_partition.f
	@printf '%s\n' $(A1_TOP_RTL) > $(A1_DIR)/awg_top.f
	@echo "a1-rtl: wrote $(A1_RTL_DIR), $(A1_DIR)/awg_partition.f and $(A1_DIR)/awg_top.f"

# A1 stages
# Each level's final A0 database takes its change from the spare cells already placed, found and
# joined exactly as in the A1 trial, and the router redoes only the nets that the change touches.
# The change's session writes the database, its SPEF and the report, the DEF and netlist come from
# sessions of their own on the saved database, and the report is held to the stage's rules before
# anything is written from it. Fill, placement and the clock tree stay as in A0.
.PHONY: partition-a1 top-a1 a1-stage-bad
A1_STAGE := 8_a1
A1_PARTITION_DIR := build/$(PARTITION)_a1
A1_TOP_DIR := build/$(TOP)_a1
A1_TOP_VIEWS := $(A1_TOP_DIR)/views
A1_TOP_PARTITION_LIBS := $(foreach corner,ss tt ff,$(A1_TOP_VIEWS)/$(PARTITION)_$(corner).lib)
A1_STAGE_TCL := flow/common/a1_trial.tcl flow/common/scenes.tcl $(COMMON_TCL)
A1_CHECK := scripts/check_a1_trial.py signoff/pending

partition-a1: a1-stage-bad $(A1_PARTITION_DIR)/$(A1_STAGE).gds $(A1_PARTITION_DIR)/$(A1_STAGE).v
top-a1: a1-stage-bad $(A1_TOP_DIR)/$(A1_STAGE).gds $(A1_TOP_DIR)/$(A1_STAGE).v $(A1_TOP_PARTITION_LIBS)

# Bad input of the stage check
# The report has a cell moved, a clock net changed, a router violation, 31 gates, an untouched
# net rerouted and negative slack, and the check must reject each of them.
a1-stage-bad:
	@mkdir -p $(A1_DIR)
	@if python3 scripts/check_a1_trial.py tests/cases/a1_stage_bad.txt --pending /dev/null > $(A1_DIR)/stage_bad.log; then \
	  cat $(A1_DIR)/stage_bad.log; echo "a1-stage-bad: FAIL, the check passed the bad report"; exit 1; \
	fi
	@for figure in spares cells_moved clock_nets router_drc untouched_nets setup level_hold; do \
	  grep -q "FAIL  a1_stage_busy_gate_$$figure:" $(A1_DIR)/stage_bad.log \
	    || { cat $(A1_DIR)/stage_bad.log; echo "a1-stage-bad: FAIL, $$figure was not rejected"; exit 1; }; \
	done
	@echo "a1-stage-bad: pass, the check rejected every fault of the bad report"

# Partition: the rounding input moves to a spare tie-high
$(A1_PARTITION_DIR)/$(A1_STAGE).odb $(A1_PARTITION_DIR)/$(A1_STAGE).spef $(A1_PARTITION_DIR)/$(A1_STAGE).txt &: \
    $(PARTITION_DIR)/7_final.odb $(PARTITION_DIR)/7_final.spef $(PARTITION_DIR)/1_synth.v \
    $(call content,$(A1_PARTITION_DIR)/stamps/change,$(A1_STAGE_TCL) $(PARTITION_BACKEND_TCL))
	@mkdir -p $(A1_PARTITION_DIR)
	rm -f $(A1_PARTITION_DIR)/$(A1_STAGE).* $(A1_PARTITION_DIR)/$(A1_STAGE)_*
	A1_RUN=stage CHANGE=rounding STAGE=7_final REPORT_FILE=$(A1_PARTITION_DIR)/$(A1_STAGE).txt \
	  $(PARTITION_BACKEND_ENV) $(PNR) flow/common/a1_trial.tcl 2>&1 | tee $(A1_PARTITION_DIR)/$(A1_STAGE).log

$(A1_PARTITION_DIR)/$(A1_STAGE)_check.txt: $(A1_PARTITION_DIR)/$(A1_STAGE).txt \
                                           $(call content,$(A1_PARTITION_DIR)/stamps/check,$(A1_CHECK))
	python3 scripts/check_a1_trial.py $< | tee $@.part
	mv $@.part $@

$(A1_PARTITION_DIR)/$(A1_STAGE).def: $(A1_PARTITION_DIR)/$(A1_STAGE)_check.txt \
                                     $(call content,$(A1_PARTITION_DIR)/stamps/def,flow/common/write_def.tcl)
	DESIGN=$(PARTITION) RESULTS_DIR=$(A1_PARTITION_DIR) STAGE=$(A1_STAGE) DEF_FILE=$@ \
	  $(PNR) flow/common/write_def.tcl 2>&1 | tee $(A1_PARTITION_DIR)/$(A1_STAGE)_def.log

$(A1_PARTITION_DIR)/$(A1_STAGE).v: $(A1_PARTITION_DIR)/$(A1_STAGE)_check.txt \
                                   $(call content,$(A1_PARTITION_DIR)/stamps/netlist,flow/common/write_netlist.tcl)
	DESIGN=$(PARTITION) RESULTS_DIR=$(A1_PARTITION_DIR) STAGE=$(A1_STAGE) NETLIST_FILE=$@ \
	  $(PNR) flow/common/write_netlist.tcl 2>&1 | tee $(A1_PARTITION_DIR)/$(A1_STAGE)_netlist.log

$(A1_PARTITION_DIR)/$(A1_STAGE).gds: $(A1_PARTITION_DIR)/$(A1_STAGE).def \
                                     $(call content,$(A1_PARTITION_DIR)/stamps/gds,flow/common/gds.py)
	python3 flow/common/gds.py --def $< --out $@ --top $(PARTITION) \
	  $(foreach sram,$(PARTITION_SRAMS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(sram).lef --empty $(sram)) \
	  2>&1 | tee $(A1_PARTITION_DIR)/$(A1_STAGE)_gds.log

# Partition views for the A1 top
# They are the A0 views' settings with the A1 database, each corner in a session of its own.
A1_TOP_VIEWS_ENV := $(TOP_VIEWS_ENV) RESULTS_DIR=$(A1_PARTITION_DIR) VIEWS_STAGE=$(A1_STAGE) VIEWS_DIR=$(A1_TOP_VIEWS)
A1_TOP_VIEWS_STAMP = $(call content,$(A1_TOP_DIR)/stamps/views,flow/common/write_views.tcl constraints/$(PARTITION).func.sdc)

$(A1_TOP_VIEWS)/$(PARTITION)_ss.lib $(A1_TOP_VIEWS)/$(PARTITION).lef &: $(A1_PARTITION_DIR)/$(A1_STAGE)_check.txt \
                                                                      $(A1_TOP_VIEWS_STAMP)
	@mkdir -p $(A1_TOP_VIEWS)
	CORNER=ss $(A1_TOP_VIEWS_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(A1_TOP_VIEWS)/views_ss.log

$(A1_TOP_VIEWS)/$(PARTITION)_%.lib: $(A1_PARTITION_DIR)/$(A1_STAGE)_check.txt $(A1_TOP_VIEWS_STAMP)
	@mkdir -p $(A1_TOP_VIEWS)
	CORNER=$* $(A1_TOP_VIEWS_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(A1_TOP_VIEWS)/views_$*.log

# Top: the busy gate in front of the trigger input register
# The top's A0 database holds the partition's A0 abstract, so the A1 abstract must equal it; the
# A1 views then time the partitions.
$(A1_TOP_DIR)/$(A1_STAGE).odb $(A1_TOP_DIR)/$(A1_STAGE).spef $(A1_TOP_DIR)/$(A1_STAGE).txt &: \
    $(TOP_DIR)/7_final.odb $(TOP_DIR)/7_final.spef $(TOP_VIEWS)/$(PARTITION).lef $(A1_TOP_VIEWS)/$(PARTITION).lef \
    $(A1_TOP_VIEWS)/$(PARTITION)_ss.lib $(A1_TOP_VIEWS)/$(PARTITION)_ff.lib \
    $(call content,$(A1_TOP_DIR)/stamps/change,$(A1_STAGE_TCL) $(TOP_BACKEND_TCL))
	rm -f $(A1_TOP_DIR)/$(A1_STAGE).* $(A1_TOP_DIR)/$(A1_STAGE)_*
	cmp $(TOP_VIEWS)/$(PARTITION).lef $(A1_TOP_VIEWS)/$(PARTITION).lef
	A1_RUN=stage CHANGE=busy_gate STAGE=7_final REPORT_FILE=$(A1_TOP_DIR)/$(A1_STAGE).txt \
	  $(TOP_BACKEND_ENV) PARTITION_VIEWS=$(A1_TOP_VIEWS) $(PNR_TOP) flow/common/a1_trial.tcl 2>&1 \
	  | tee $(A1_TOP_DIR)/$(A1_STAGE).log

$(A1_TOP_DIR)/$(A1_STAGE)_check.txt: $(A1_TOP_DIR)/$(A1_STAGE).txt $(call content,$(A1_TOP_DIR)/stamps/check,$(A1_CHECK))
	python3 scripts/check_a1_trial.py $< | tee $@.part
	mv $@.part $@

$(A1_TOP_DIR)/$(A1_STAGE).def: $(A1_TOP_DIR)/$(A1_STAGE)_check.txt \
                               $(call content,$(A1_TOP_DIR)/stamps/def,flow/common/write_def.tcl)
	DESIGN=$(TOP) RESULTS_DIR=$(A1_TOP_DIR) STAGE=$(A1_STAGE) DEF_FILE=$@ \
	  $(PNR_TOP) flow/common/write_def.tcl 2>&1 | tee $(A1_TOP_DIR)/$(A1_STAGE)_def.log

$(A1_TOP_DIR)/$(A1_STAGE).v: $(A1_TOP_DIR)/$(A1_STAGE)_check.txt \
                             $(call content,$(A1_TOP_DIR)/stamps/netlist,flow/common/write_netlist.tcl)
	DESIGN=$(TOP) RESULTS_DIR=$(A1_TOP_DIR) STAGE=$(A1_STAGE) NETLIST_FILE=$@ \
	  $(PNR_TOP) flow/common/write_netlist.tcl 2>&1 | tee $(A1_TOP_DIR)/$(A1_STAGE)_netlist.log

# The A1 partition's GDS replaces its abstract.
$(A1_TOP_DIR)/$(A1_STAGE).gds: $(A1_TOP_DIR)/$(A1_STAGE).def $(A1_PARTITION_DIR)/$(A1_STAGE).gds \
                               $(A1_TOP_VIEWS)/$(PARTITION).lef $(call content,$(A1_TOP_DIR)/stamps/gds,flow/common/gds.py)
	python3 flow/common/gds.py --def $< --out $@ --top $(TOP) --lef $(A1_TOP_VIEWS)/$(PARTITION).lef \
	  --merge $(A1_PARTITION_DIR)/$(A1_STAGE).gds 2>&1 | tee $(A1_TOP_DIR)/$(A1_STAGE)_gds.log

# Equivalence of both A1 stages with the A1 RTL
include tools/equiv_a1.mk

# Spare coverage of A1
# A1's final layouts are held to A0's rule, with the spares that the change took into use counted
# as logic, so that a further metal change still finds a spare gate in every square.
.PHONY: a1-spare-coverage
A1_SPARE_SETTINGS = CHECKS_DIR=build/checks/a1 SPARE_PARTITION_LAYOUT=$(A1_PARTITION_DIR)/$(A1_STAGE).odb \
                    SPARE_TOP_LAYOUT=$(A1_TOP_DIR)/$(A1_STAGE).odb SPARE_TOP_DEF=$(A1_TOP_DIR)/$(A1_STAGE).def \
                    SPARE_PARTITION_LEF=$(A1_TOP_VIEWS)/$(PARTITION).lef
a1-spare-coverage: $(A1_PARTITION_DIR)/$(A1_STAGE)_check.txt $(A1_TOP_DIR)/$(A1_STAGE).def $(A1_TOP_VIEWS)/$(PARTITION).lef
	$(MAKE) spare-coverage $(A1_SPARE_SETTINGS)
