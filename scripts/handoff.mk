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
                $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

# One folder: revision, level, results, stage, views, macro views at SS
# The layout, database and DEF come from the stage, the abstract, timing views, netlist and
# extraction from the views of the final database, and the constraints of each mode are written
# out from that database. The extraction rules are the kit's only ones, so the three SPEF files
# hold the same wires, each from a session of its own.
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

$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: $(3)/$(4).odb $(HANDOFF_DIR)/$(1)/$(2)/$(2)_ss.spef $(6) \
                                     $(call content,$(HANDOFF_WORK)/stamps/$(1)_$(2)_sdc,$(HANDOFF_SDC_TCL) \
                                     $(foreach mode,$(HANDOFF_MODES),constraints/$(2).$(mode).sdc))
	@mkdir -p $(HANDOFF_WORK)/$(1)/$(2)
	DESIGN=$(2) RESULTS_DIR=$(3) VIEWS_STAGE=$(4) MODE_SDC=constraints/$(2).$$*.sdc MACRO_LIBS="$(6)" \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_ss.spef SDC_FILE=$$@ $$(PNR_TOP) $(firstword $(HANDOFF_SDC_TCL)) 2>&1 \
	  | tee $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$*.log

# List the folder with a checksum of every file
$(HANDOFF_DIR)/$(1)/$(2)/SHA256SUMS: $(call handoff_files,$(1),$(2))
	cd $$(@D) && sha256sum $$(notdir $$^) > SHA256SUMS
	@echo "handoff: $$(@D)" && cd $$(@D) && ls -l $$(notdir $$^)
endef

# A0 from the level builds
# The partition's views are those that the top is built with, and the top's are its own hand-off.
$(eval $(call handoff_folder,A0,$(PARTITION),$(PARTITION_DIR),7_final,$(TOP_VIEWS),$(HANDOFF_SRAM_LIBS)))
$(eval $(call handoff_folder,A0,$(TOP),$(TOP_DIR),7_final,$(TOP_HANDOFF),$(HANDOFF_DIR)/A0/$(PARTITION)/$(PARTITION)_ss.lib))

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
$(eval $(call handoff_folder,A1,$(TOP),$(HANDOFF_A1_TOP_RESULTS),$(HANDOFF_A1_STAGE),$(HANDOFF_A1_TOP_VIEWS),$(HANDOFF_DIR)/A1/$(PARTITION)/$(PARTITION)_ss.lib))
