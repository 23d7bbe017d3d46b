# Hand-off views of both revisions

.PHONY: handoff handoff-a0 handoff-a1
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SRAM_LIBS := $(foreach sram,$(PARTITION_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
HANDOFF_SDC_TCL := scripts/write_mode_sdc.tcl flow/common/scenes.tcl $(COMMON_TCL)

# The ECO stage of A1 writes each level's database, DEF and GDS beside A0's, under its own stage name.
HANDOFF_A1_STAGE := $(or $(A1_STAGE),7_final)
HANDOFF_A1_PARTITION_RESULTS := build/$(PARTITION)_a1
HANDOFF_A1_TOP_RESULTS := build/$(TOP)_a1

handoff: handoff-a0 handoff-a1
handoff-a0: $(HANDOFF_DIR)/A0/$(PARTITION)/SHA256SUMS $(HANDOFF_DIR)/A0/$(TOP)/SHA256SUMS
handoff-a1: $(HANDOFF_DIR)/A1/$(PARTITION)/SHA256SUMS $(HANDOFF_DIR)/A1/$(TOP)/SHA256SUMS

# Files of one folder
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef .v .odb .def \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))

# One folder: revision, level, results, stage, views, macro views with CORNER for the corner, and
# the stem of the level's constraint files where it is not the level's name (awg_top_b0)
# The layout, database and DEF come from the stage, the abstract, timing views, netlist and
# extraction from the views of the final database, and the constraints of each mode and corner are
# written out from that database. The extraction rules are the kit's only ones, so the three SPEF
# files hold the same wires, each from a session of its own.
define handoff_folder
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(3)/$(4).gds
	install -D -m 644 $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).odb: $(3)/$(4).odb
	install -D -m 644 $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).def: $(3)/$(4).def
	install -D -m 644 $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(5)/$(2).lef
	install -D -m 644 $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(5)/$(2)_%.lib
	install -D -m 644 $$< $$@

# The extraction and the netlist come from the session that writes the corner's timing view.
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(5)/$(2)_%.lib
	install -D -m 644 $(5)/$(2)_$$*.spef $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(5)/$(2)_ss.lib
	install -D -m 644 $(5)/$(2).v $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(2),$(3),$(4),$(6),$(corner),$(or $(7),$(2))))

# List the folder with a checksum of every file
$(HANDOFF_DIR)/$(1)/$(2)/SHA256SUMS: $(call handoff_files,$(1),$(2))
	cd $$(@D) && sha256sum $$(notdir $$^) > SHA256SUMS
	@echo "handoff: $$(@D)" && cd $$(@D) && ls -l $$(notdir $$^)
endef

# Constraints of each mode at one corner: revision, level, results, stage, macro views, corner,
# constraint stem
# The port budgets name the register nearest the clock's mean arrival at the corner, so each corner
# is written in a session with its own cells, macro views and wires.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.$(6).sdc: $(3)/$(4).odb $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(6).spef $(subst CORNER,$(6),$(5)) \
                                          $(call content,$(HANDOFF_WORK)/stamps/$(1)_$(2)_sdc,$(HANDOFF_SDC_TCL) \
                                          $(foreach mode,$(HANDOFF_MODES),constraints/$(7).$(mode).sdc))
	@mkdir -p $(HANDOFF_WORK)/$(1)/$(2)
	CORNER=$(6) DESIGN=$(2) RESULTS_DIR=$(3) VIEWS_STAGE=$(4) MODE_SDC=constraints/$(7).$$*.sdc MACRO_LIBS="$(5)" \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(6).spef SDC_FILE=$$@ $$(PNR_TOP) $(firstword $(HANDOFF_SDC_TCL)) 2>&1 \
	  | tee $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$*_$(6).log

endef

# A0 from the level builds
# The partition's views are those that the top is built with, and the top's are its own hand-off.
$(eval $(call handoff_folder,A0,$(PARTITION),$(PARTITION_DIR),7_final,$(TOP_VIEWS),$(HANDOFF_SRAM_LIBS)))
$(eval $(call handoff_folder,A0,$(TOP),$(TOP_DIR),7_final,$(TOP_HANDOFF),$(HANDOFF_DIR)/A0/$(PARTITION)/$(PARTITION)_CORNER.lib))

# A1 views
# They are written from the A1 databases as the level builds write A0's, a corner per session and
# the abstract with the slow one. The top is timed with the A1 partition's views.
HANDOFF_A1_PARTITION_VIEWS := $(HANDOFF_WORK)/A1/$(PARTITION)
HANDOFF_A1_TOP_VIEWS := $(HANDOFF_WORK)/A1/$(TOP)
HANDOFF_A1_PARTITION_ENV := DESIGN=$(PARTITION) RESULTS_DIR=$(HANDOFF_A1_PARTITION_RESULTS) FUNC_SDC=constraints/$(PARTITION).func.sdc \
                          VIEWS_STAGE=$(HANDOFF_A1_STAGE) VIEWS_DIR=$(HANDOFF_A1_PARTITION_VIEWS) MACRO_LIBS="$(HANDOFF_SRAM_LIBS)"
HANDOFF_A1_TOP_ENV := DESIGN=$(TOP) RESULTS_DIR=$(HANDOFF_A1_TOP_RESULTS) FUNC_SDC=$(TOP_FUNC_SDC) VIEWS_STAGE=$(HANDOFF_A1_STAGE) \
                    VIEWS_DIR=$(HANDOFF_A1_TOP_VIEWS) MACRO_LIBS=$(HANDOFF_A1_PARTITION_VIEWS)/$(PARTITION)_CORNER.lib
HANDOFF_A1_PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_A1_PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)
HANDOFF_A1_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_A1_TOP_VIEWS)/$(TOP)_$(corner).lib)
.SECONDARY: $(HANDOFF_A1_TOP_LIBS)
HANDOFF_A1_STAMP = $(call content,$(HANDOFF_WORK)/stamps/A1_$(1)_views,flow/common/write_views.tcl $(COMMON_TCL) constraints/$(1).func.sdc)

$(HANDOFF_A1_PARTITION_VIEWS)/$(PARTITION)_ss.lib $(HANDOFF_A1_PARTITION_VIEWS)/$(PARTITION).lef &: \
                         $(HANDOFF_A1_PARTITION_RESULTS)/$(HANDOFF_A1_STAGE).odb $(call HANDOFF_A1_STAMP,$(PARTITION))
	@mkdir -p $(HANDOFF_A1_PARTITION_VIEWS)
	CORNER=ss $(HANDOFF_A1_PARTITION_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(HANDOFF_A1_PARTITION_VIEWS)/views_ss.log

$(HANDOFF_A1_PARTITION_VIEWS)/$(PARTITION)_%.lib: $(HANDOFF_A1_PARTITION_RESULTS)/$(HANDOFF_A1_STAGE).odb $(call HANDOFF_A1_STAMP,$(PARTITION))
	@mkdir -p $(HANDOFF_A1_PARTITION_VIEWS)
	CORNER=$* $(HANDOFF_A1_PARTITION_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(HANDOFF_A1_PARTITION_VIEWS)/views_$*.log

$(HANDOFF_A1_TOP_VIEWS)/$(TOP)_ss.lib $(HANDOFF_A1_TOP_VIEWS)/$(TOP).lef &: $(HANDOFF_A1_TOP_RESULTS)/$(HANDOFF_A1_STAGE).odb $(HANDOFF_A1_PARTITION_LIBS) \
                         $(call HANDOFF_A1_STAMP,$(TOP))
	@mkdir -p $(HANDOFF_A1_TOP_VIEWS)
	CORNER=ss $(HANDOFF_A1_TOP_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(HANDOFF_A1_TOP_VIEWS)/views_ss.log

$(HANDOFF_A1_TOP_VIEWS)/$(TOP)_%.lib: $(HANDOFF_A1_TOP_RESULTS)/$(HANDOFF_A1_STAGE).odb $(HANDOFF_A1_PARTITION_LIBS) $(call HANDOFF_A1_STAMP,$(TOP))
	@mkdir -p $(HANDOFF_A1_TOP_VIEWS)
	CORNER=$* $(HANDOFF_A1_TOP_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(HANDOFF_A1_TOP_VIEWS)/views_$*.log

# A1 from the ECO stage
$(eval $(call handoff_folder,A1,$(PARTITION),$(HANDOFF_A1_PARTITION_RESULTS),$(HANDOFF_A1_STAGE),$(HANDOFF_A1_PARTITION_VIEWS),$(HANDOFF_SRAM_LIBS)))
$(eval $(call handoff_folder,A1,$(TOP),$(HANDOFF_A1_TOP_RESULTS),$(HANDOFF_A1_STAGE),$(HANDOFF_A1_TOP_VIEWS),$(HANDOFF_DIR)/A1/$(PARTITION)/$(PARTITION)_CORNER.lib))

# Hand-off constraints against the project's
# Each level of each revision is timed at SS, TT and FF, a session per corner and constraint file,
# with the corner's cells and macro views, on the folder's final database and the corner's extracted
# wires. The project's constraints of a mode and the hand-off file of that mode and corner must give
# every port and every pair of clocks the same setup and hold slack within the tolerance, and the
# file must hold the clock uncertainty, derates and port delays, with their clocks and reference
# pins, that the project's constraints give in that session, and the derates that the project's
# constraint file itself gives. The bad cases run first and each must fail for its own reason: at
# each corner the functional files of both other corners and a file without one derate, an SS file
# whose tx_valid[0] or smp_valid counts from another register, an SS file of the top without the
# uncertainty between its clocks and a cut slack file. Last, the partition's SS file without its
# SRAM derate stands for the project's written constraints as well, as if the writer had lost the
# derate on both sides, and only the project's own constraint file may show it.
.PHONY: handoff-sdc-check handoff-sdc-check-bad handoff-sdc-sessions
HANDOFF_CHECK_REVISIONS := A0 A1
HANDOFF_CHECK_TOLERANCE ?= 0.5
HANDOFF_CHECK_JOBS := 3
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/sdc_check
HANDOFF_CHECK_TCL := scripts/handoff_sdc_slack.tcl flow/common/scenes.tcl $(COMMON_TCL)
HANDOFF_CHECK_STAMP := $(call content,$(HANDOFF_WORK)/stamps/sdc_check,$(HANDOFF_CHECK_TCL))

# Cases: revision/corner/level.mode.source.kind, where the source is the corner of a hand-off file
# or the fault of a copy (kind bad). Each is compared with revision/corner/level.mode.project.
HANDOFF_CHECK_CASES := $(foreach revision,$(HANDOFF_CHECK_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
                       $(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
                       $(revision)/$(corner)/$(level).$(mode).$(corner).handoff))))
HANDOFF_CHECK_BAD_CASES := $(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(PARTITION) $(TOP),\
                           $(foreach other,$(filter-out $(corner),$(HANDOFF_CORNERS)),A0/$(corner)/$(level).func.$(other).handoff) \
                           A0/$(corner)/$(level).func.derate.bad)) \
                           A0/ss/$(PARTITION).func.reference.bad A0/ss/$(TOP).func.reference.bad A0/ss/$(TOP).func.crossing.bad
handoff_case_word = $(word $(2),$(subst /, ,$(subst ., ,$(1))))
handoff_case_project = $(HANDOFF_CHECK_DIR)/$(basename $(basename $(1))).project
handoff_case_file = $(if $(filter %.bad,$(1)),$(HANDOFF_CHECK_DIR)/faults/$(call handoff_case_word,$(1),1)/$(call \
  handoff_case_word,$(1),2),$(HANDOFF_DIR)/$(call handoff_case_word,$(1),1)/$(call handoff_case_word,$(1),3))/$(basename \
  $(notdir $(1))).sdc
handoff_case_sessions = $(foreach case,$(1),$(call handoff_case_project,$(case)).txt $(HANDOFF_CHECK_DIR)/$(case).txt)

# Slack of one level at one corner: revision, level, corner, macro views with CORNER, and the
# constraint stem where it is not the level's name
# The project's constraints, the hand-off files and the faulty copies are timed by the same rule, so
# that only the constraints differ between them.
define handoff_check_level
$(HANDOFF_CHECK_DIR)/$(1)/$(3)/$(2).%.project.txt: constraints/$(or $(5),$(2)).%.sdc $(HANDOFF_DIR)/$(1)/$(2)/$(2).odb \
      $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).spef $(subst CORNER,$(3),$(4)) $$(HANDOFF_CHECK_STAMP)
	$$(call handoff_check_slack,$(1),$(2),$(3),$(4))

$(HANDOFF_CHECK_DIR)/$(1)/$(3)/$(2).%.handoff.txt: $(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc $(HANDOFF_DIR)/$(1)/$(2)/$(2).odb \
      $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).spef $(subst CORNER,$(3),$(4)) $$(HANDOFF_CHECK_STAMP)
	$$(call handoff_check_slack,$(1),$(2),$(3),$(4))

$(HANDOFF_CHECK_DIR)/$(1)/$(3)/$(2).%.bad.txt: $(HANDOFF_CHECK_DIR)/faults/$(1)/$(3)/$(2).%.sdc $(HANDOFF_DIR)/$(1)/$(2)/$(2).odb \
      $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).spef $(subst CORNER,$(3),$(4)) $$(HANDOFF_CHECK_STAMP)
	$$(call handoff_check_slack,$(1),$(2),$(3),$(4))

endef

handoff_check_slack = @mkdir -p $(@D) && rm -f $@ && \
  DESIGN=$(2) RESULTS_DIR=$(@D) CORNER=$(3) MACRO_LIBS="$(4)" DATABASE=$(HANDOFF_DIR)/$(1)/$(2)/$(2).odb \
  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).spef MODE_SDC=$< SLACK_FILE=$@ WRITTEN_SDC=$(basename $@).sdc \
  $(PNR_CHECK) scripts/handoff_sdc_slack.tcl > $(basename $@).log 2>&1 \
  || { tail -20 $(basename $@).log; exit 1; }; echo "$(1) $(3): $$(tail -1 $(basename $@).log)"

$(foreach revision,$(HANDOFF_CHECK_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_level,$(revision),$(PARTITION),$(corner),$(HANDOFF_SRAM_LIBS)))\
  $(eval $(call handoff_check_level,$(revision),$(TOP),$(corner),$(HANDOFF_DIR)/$(revision)/$(PARTITION)/$(PARTITION)_CORNER.lib))))

# Faults of each level
# The wrong reference pin is the register that the next corner's file names for the port, or the
# corner after it where the two name the same one. The
# partition loses the late derate of its larger SRAM, and the top its own late derate.
HANDOFF_FAULT_PORT_$(PARTITION) := smp_valid
HANDOFF_FAULT_PORT_$(TOP) := tx_valid[0]
HANDOFF_FAULT_DERATE_$(PARTITION) := set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
HANDOFF_FAULT_DERATE_$(TOP) := set_timing_derate -late 1.0500
handoff_next_corner = $(if $(filter ss,$(1)),tt,$(if $(filter tt,$(1)),ff,ss))

# Faulty copies of one functional file: revision, level, corner
define handoff_check_faults
$(HANDOFF_CHECK_DIR)/faults/$(1)/$(3)/$(2).func.reference.sdc: $(HANDOFF_DIR)/$(1)/$(2)/$(2).func.$(3).sdc \
      $(HANDOFF_DIR)/$(1)/$(2)/$(2).func.$(call handoff_next_corner,$(3)).sdc \
      $(HANDOFF_DIR)/$(1)/$(2)/$(2).func.$(call handoff_next_corner,$(call handoff_next_corner,$(3))).sdc scripts/handoff_sdc_faults.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc_faults.py reference $$< $$@ --port '$(HANDOFF_FAULT_PORT_$(2))' \
	  --pins-from $$(word 2,$$^) $$(word 3,$$^)

$(HANDOFF_CHECK_DIR)/faults/$(1)/$(3)/$(2).func.crossing.sdc: $(HANDOFF_DIR)/$(1)/$(2)/$(2).func.$(3).sdc \
      scripts/handoff_sdc_faults.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc_faults.py crossing $$< $$@

$(HANDOFF_CHECK_DIR)/faults/$(1)/$(3)/$(2).func.derate.sdc: $(HANDOFF_DIR)/$(1)/$(2)/$(2).func.$(3).sdc \
      scripts/handoff_sdc_faults.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc_faults.py derate $$< $$@ --derate '$(HANDOFF_FAULT_DERATE_$(2))'

endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(PARTITION) $(TOP),$(eval $(call handoff_check_faults,A0,$(level),$(corner)))))

# Reason that each bad case must fail for, by kind and level, and a second one that some kinds
# must also give
HANDOFF_BAD_REASON_handoff := port delays name another reference pin
HANDOFF_BAD_REASON_reference := port delays name another reference pin
HANDOFF_BAD_REASON_crossing := clock uncertainties differ: .*setup axi_clk to clk 21.0 against 41.0 ps
HANDOFF_BAD_REASON_derate_$(PARTITION) := 1 derates differ: -cell_delay -late fakeram_256x128/fakeram_256x128 missing against 1.1
HANDOFF_BAD_REASON_derate_$(TOP) := 1 derates differ: -late design missing against 1.05
HANDOFF_BAD_ALSO_crossing := clock pair checks differ
HANDOFF_BAD_ALSO_derate_$(PARTITION) := derates differ from constraints/.*: late cell_delay lib_cells \*/fakeram_256x128 missing against 1.1
HANDOFF_BAD_ALSO_derate_$(TOP) := derates differ from constraints/.*: late cell_delay design missing against 1.05, late net_delay design missing
handoff_case_kind = $(if $(filter %.bad,$(1)),$(call handoff_case_word,$(1),5),handoff)
handoff_bad_reason = $(or $(HANDOFF_BAD_REASON_$(call handoff_case_kind,$(1))_$(call handoff_case_word,$(1),3)),$(HANDOFF_BAD_REASON_$(call handoff_case_kind,$(1))))
handoff_bad_also = $(or $(HANDOFF_BAD_ALSO_$(call handoff_case_kind,$(1))_$(call handoff_case_word,$(1),3)),$(HANDOFF_BAD_ALSO_$(call handoff_case_kind,$(1))))

# Compare one case with the project's constraints, into the case's own report
# A revision whose constraints are named apart from its levels gives the suffix of their stem.
handoff_case_constraints = constraints/$(call handoff_case_word,$(1),3)$(HANDOFF_CHECK_SUFFIX_$(call \
  handoff_case_word,$(1),1)).$(call handoff_case_word,$(1),4).sdc
handoff_check_compare = python3 scripts/check_handoff_sdc.py --tolerance $(HANDOFF_CHECK_TOLERANCE) \
  --revision $(call handoff_case_word,$(1),1) --reference-sdc $(call handoff_case_project,$(1)).sdc \
  --candidate-sdc $(call handoff_case_file,$(1)) --project-sdc $(call handoff_case_constraints,$(1)) \
  $(call handoff_case_project,$(1)).txt $(HANDOFF_CHECK_DIR)/$(1).txt > $(HANDOFF_CHECK_DIR)/$(1).report

# Require every bad case to be rejected for its own reason
# The message's comma stands in a variable, since a bare one would end the argument of the if.
handoff_comma := ,
handoff_check_rejected = $(foreach case,$(1),\
  if $(call handoff_check_compare,$(case)); then echo "handoff sdc: $(case) passed, but must fail"; exit 1; fi; \
  $(foreach reason,handoff_bad_reason handoff_bad_also,$(if $(call $(reason),$(case)),\
  grep -q "^FAIL .* $(call $(reason),$(case))" $(HANDOFF_CHECK_DIR)/$(case).report \
  || { echo "handoff sdc: $(case) failed$(handoff_comma) but not with '$(call $(reason),$(case))'"; exit 1; };))) \
  cat $(addprefix $(HANDOFF_CHECK_DIR)/,$(addsuffix .report,$(1))) > $(2); grep -h "^FAIL" $(2); \
  echo "handoff sdc: $(words $(1)) bad files rejected, each for its own reason"

# Time every case, a few sessions side by side
handoff-sdc-sessions: $(call handoff_case_sessions,$(HANDOFF_CHECK_CASES) $(HANDOFF_CHECK_BAD_CASES))

handoff-sdc-check: handoff-sdc-check-bad
	@status=0; $(foreach case,$(HANDOFF_CHECK_CASES),\
	  $(call handoff_check_compare,$(case)) || status=1;) \
	  cat $(addprefix $(HANDOFF_CHECK_DIR)/,$(addsuffix .report,$(HANDOFF_CHECK_CASES))) > $(HANDOFF_CHECK_DIR)/check.log; \
	  grep -h "^PASS\|^FAIL" $(HANDOFF_CHECK_DIR)/check.log; exit $$status
	test $$(grep -c "^PASS" $(HANDOFF_CHECK_DIR)/check.log) -eq $(words $(HANDOFF_CHECK_CASES))
	@echo "handoff sdc: PASS, $(words $(HANDOFF_CHECK_CASES)) files at their own corner, $(words $(HANDOFF_CHECK_BAD_CASES)) bad files rejected"

handoff-sdc-check-bad: handoff
	$(MAKE) -j $(HANDOFF_CHECK_JOBS) handoff-sdc-sessions
	@$(call handoff_check_rejected,$(HANDOFF_CHECK_BAD_CASES),$(HANDOFF_CHECK_DIR)/check_bad.log)
	! python3 scripts/check_handoff_sdc.py --reference-sdc $(HANDOFF_CHECK_DIR)/A0/ff/$(TOP).func.project.sdc \
	  --candidate-sdc $(HANDOFF_DIR)/A0/$(TOP)/$(TOP).func.ff.sdc --project-sdc constraints/$(TOP).func.sdc \
	  $(HANDOFF_CHECK_DIR)/A0/ff/$(TOP).func.project.txt tests/cases/handoff_sdc_cut.txt | tee $(HANDOFF_CHECK_DIR)/check_cut.log
	grep -q "has no end line" $(HANDOFF_CHECK_DIR)/check_cut.log
	! python3 scripts/check_handoff_sdc.py --reference-sdc $(HANDOFF_CHECK_DIR)/faults/A0/ss/$(PARTITION).func.derate.sdc \
	  --candidate-sdc $(HANDOFF_CHECK_DIR)/faults/A0/ss/$(PARTITION).func.derate.sdc --project-sdc constraints/$(PARTITION).func.sdc \
	  $(HANDOFF_CHECK_DIR)/A0/ss/$(PARTITION).func.project.txt $(HANDOFF_CHECK_DIR)/A0/ss/$(PARTITION).func.project.txt \
	  | grep "^FAIL" | tee $(HANDOFF_CHECK_DIR)/check_writer.log
	grep -q "^FAIL .* derates differ from constraints/$(PARTITION).func.sdc" $(HANDOFF_CHECK_DIR)/check_writer.log
	! grep -q "^FAIL .* derates differ:" $(HANDOFF_CHECK_DIR)/check_writer.log
