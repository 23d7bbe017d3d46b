# Top build

include tools/top.mk

.PHONY: top top-views top-synth top-floorplan top-pdn top-place top-def top-check top-early \
        top-images clean-top top-cts top-route top-eco top-finish top-gds

TOP := awg_top
TOP_DIR := build/$(TOP)
TOP_FLOW := flow/top
TOP_VIEWS := $(TOP_DIR)/views
TOP_RTL := $(wildcard rtl/*.sv)
TOP_FUNC_SDC := constraints/$(TOP).func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/$(TOP).shift.sdc
TOP_COMMON := flow/common/platform.tcl $(TOP_FLOW)/config.tcl $(TOP_FLOW)/views.tcl
TOP_ENV := DESIGN=$(TOP) RESULTS_DIR=$(TOP_DIR) FUNC_SDC=$(TOP_FUNC_SDC) PARTITION_VIEWS=$(TOP_VIEWS)

# Partition views
# They come from the partition's final database. A top balanced to the views of an earlier
# stage is balanced to the wrong latency, and on a clean tree one make call would take the
# placed database's views, whose clock is still ideal.
TOP_PARTITION_DB := build/awg_partition/7_final.odb
TOP_PARTITION_STAGE := $(basename $(notdir $(TOP_PARTITION_DB)))
TOP_VIEWS_ENV := DESIGN=awg_partition RESULTS_DIR=build/awg_partition FUNC_SDC=constraints/awg_partition.func.sdc \
                 VIEWS_STAGE=$(TOP_PARTITION_STAGE) VIEWS_DIR=$(TOP_VIEWS) \
                 MACRO_LIBS="$(foreach sram,$(PARTITION_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)"
TOP_PARTITION_LIBS := $(TOP_VIEWS)/awg_partition_ss.lib $(TOP_VIEWS)/awg_partition_tt.lib $(TOP_VIEWS)/awg_partition_ff.lib

top: top-views top-def top-check

top-views: $(TOP_VIEWS)/awg_partition.lef $(TOP_PARTITION_LIBS)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-def: $(TOP_DIR)/placed.def

# Write each corner's view in a session of its own, and the abstract with the slow one
$(TOP_VIEWS)/awg_partition_ss.lib $(TOP_VIEWS)/awg_partition.lef &: $(TOP_PARTITION_DB) \
                         $(call content,$(TOP_DIR)/stamps/views,flow/common/write_views.tcl constraints/awg_partition.func.sdc)
	@mkdir -p $(TOP_VIEWS)
	CORNER=ss $(TOP_VIEWS_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(TOP_VIEWS)/views_ss.log

$(TOP_VIEWS)/awg_partition_%.lib: $(TOP_PARTITION_DB) $(call content,$(TOP_DIR)/stamps/views,flow/common/write_views.tcl constraints/awg_partition.func.sdc)
	@mkdir -p $(TOP_VIEWS)
	CORNER=$* $(TOP_VIEWS_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(TOP_VIEWS)/views_$*.log

$(TOP_DIR)/1_synth.v: $(call content,$(TOP_DIR)/stamps/synth,tools/synth_top.tcl $(TOP_RTL) $(TOP_SDC) TOP_THREADS=$(TOP_THREADS)) \
                      $(TOP_VIEWS)/awg_partition_ss.lib
	@mkdir -p $(TOP_DIR)
	$(SYNTH_TOP) $(TOP_DIR) $(TOP_THREADS) $(TOP_VIEWS)/awg_partition_ss.lib 2>&1 | tee $(TOP_DIR)/1_synth.log

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_VIEWS)/awg_partition.lef \
                            $(call content,$(TOP_DIR)/stamps/floorplan,$(TOP_FLOW)/floorplan.tcl \
                            $(TOP_FLOW)/scan.tcl $(TOP_COMMON) $(TOP_FUNC_SDC))
	$(TOP_ENV) $(PNR_TOP) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_DIR)/2_floorplan.log

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(call content,$(TOP_DIR)/stamps/pdn,$(TOP_FLOW)/pdn.tcl $(TOP_COMMON))
	$(TOP_ENV) $(PNR_TOP) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(TOP_DIR)/3_pdn.log

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb $(call content,$(TOP_DIR)/stamps/place,$(TOP_FLOW)/place.tcl \
                        $(TOP_FLOW)/spares.tcl flow/common/spares.tcl $(TOP_FLOW)/scan.tcl $(TOP_COMMON) $(TOP_FUNC_SDC))
	$(TOP_ENV) $(PNR_TOP) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_DIR)/4_place.log

$(TOP_DIR)/placed.def: $(TOP_DIR)/4_place.odb $(call content,$(TOP_DIR)/stamps/def,flow/common/write_def.tcl)
	STAGE=4_place DEF_FILE=$@ $(TOP_ENV) $(PNR_TOP) flow/common/write_def.tcl 2>&1 | tee $(TOP_DIR)/placed_def.log

# Hold the placed top to the floorplan and scan targets
# The check must also reject the placed DEF with one logic cell moved into a channel.
top-check: $(TOP_DIR)/placed.def $(TOP_VIEWS)/awg_partition.lef
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/placed.def \
	  --partition-lef $(TOP_VIEWS)/awg_partition.lef --flow $(TOP_FLOW)
	python3 scripts/misplace_cell.py $(TOP_DIR)/placed.def $(TOP_DIR)/placed_misplaced.def
	! python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/placed_misplaced.def \
	  --partition-lef $(TOP_VIEWS)/awg_partition.lef --flow $(TOP_FLOW)

# Constraints and taps on the placed DEF (the sign-off configuration is signoff/awg_top.toml)
top-early: $(TOP_DIR)/placed.def
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/placed.def

# Pictures of a stage's DEF, the placed one unless TOP_IMAGE_DEF names another (7_final.def)
TOP_IMAGE_DEF ?= placed.def
top-images: $(TOP_DIR)/$(TOP_IMAGE_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_DIR)/$(TOP_IMAGE_DEF) $(TOP_ENV) $(LAYOUT_VIEWER_TOP) $(TOP_FLOW)/images.tcl

# Clock trees, routing, ECO and finish
# Each stage times both modes at SS and FF with the partition views of the same corner. The ECO
# passes the routed database on unchanged when nothing fails.
TOP_BACKEND_ENV := $(TOP_ENV) SHIFT_SDC=constraints/$(TOP).shift.sdc
TOP_BACKEND_TCL := $(TOP_FLOW)/scenes.tcl flow/common/scenes.tcl $(TOP_COMMON) $(TOP_SDC)
TOP_BACKEND_VIEWS := $(TOP_VIEWS)/awg_partition_ss.lib $(TOP_VIEWS)/awg_partition_ff.lib

top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/6_2_route.odb
top-eco: $(TOP_DIR)/6_3_eco.odb
top-finish: $(TOP_DIR)/7_final.odb
top-gds: $(TOP_DIR)/7_final.gds

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb $(TOP_BACKEND_VIEWS) \
                      $(call content,$(TOP_DIR)/stamps/cts,$(TOP_FLOW)/cts.tcl flow/common/clock.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_FLOW)/clock_structure.tcl tools/cts_options.tcl \
                      tools/hold_options.tcl $(TOP_BACKEND_TCL))
	$(TOP_BACKEND_ENV) $(PNR_TOP) $(TOP_FLOW)/cts.tcl 2>&1 | tee $(TOP_DIR)/5_cts.log

# The route stops after the global route, with 6_1_global.odb saved, while any gcell edge is over capacity.
$(TOP_DIR)/6_2_route.odb: $(TOP_DIR)/5_cts.odb $(call content,$(TOP_DIR)/stamps/route,$(TOP_FLOW)/route.tcl \
                          flow/common/route_reports.tcl tools/route_options.tcl tools/hold_options.tcl $(TOP_BACKEND_TCL))
	$(TOP_BACKEND_ENV) $(PNR_TOP) $(TOP_FLOW)/route.tcl 2>&1 | tee $(TOP_DIR)/6_route.log

$(TOP_DIR)/6_3_eco.odb: $(TOP_DIR)/6_2_route.odb \
                        $(call content,$(TOP_DIR)/stamps/eco,$(TOP_FLOW)/eco.tcl flow/common/clock.tcl $(TOP_FLOW)/clock_arrival.tcl $(TOP_FLOW)/clock_structure.tcl \
                        tools/hold_options.tcl $(TOP_BACKEND_TCL))
	$(TOP_BACKEND_ENV) $(PNR_TOP) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_DIR)/6_3_eco.log

$(TOP_DIR)/7_final.odb $(TOP_DIR)/7_final.def $(TOP_DIR)/7_final.v &: $(TOP_DIR)/6_3_eco.odb \
                        $(call content,$(TOP_DIR)/stamps/finish,$(TOP_FLOW)/finish.tcl $(TOP_BACKEND_TCL))
	$(TOP_BACKEND_ENV) $(PNR_TOP) $(TOP_FLOW)/finish.tcl 2>&1 | tee $(TOP_DIR)/7_finish.log

# The GDS is merged from the final DEF, the kit's cell layouts and the partition's GDS, whose
# SRAMs stay empty.
$(TOP_DIR)/7_final.gds: $(TOP_DIR)/7_final.def $(PARTITION_DIR)/7_final.gds $(TOP_VIEWS)/awg_partition.lef \
                        $(call content,$(TOP_DIR)/stamps/gds,flow/common/gds.py)
	python3 flow/common/gds.py --def $< --out $@ --top $(TOP) --lef $(TOP_VIEWS)/awg_partition.lef \
	  --merge $(PARTITION_DIR)/7_final.gds 2>&1 | tee $(TOP_DIR)/7_gds.log

# The top's own hand-off views, from its final database, with the partitions' views of each corner
TOP_HANDOFF := $(TOP_DIR)/handoff
TOP_HANDOFF_ENV := DESIGN=$(TOP) RESULTS_DIR=$(TOP_DIR) FUNC_SDC=$(TOP_FUNC_SDC) VIEWS_STAGE=7_final \
                   VIEWS_DIR=$(TOP_HANDOFF) MACRO_LIBS=$(TOP_VIEWS)/awg_partition_CORNER.lib
TOP_HANDOFF_LIBS := $(TOP_HANDOFF)/$(TOP)_ss.lib $(TOP_HANDOFF)/$(TOP)_tt.lib $(TOP_HANDOFF)/$(TOP)_ff.lib
.PHONY: top-handoff
top-handoff: $(TOP_HANDOFF_LIBS)

$(TOP_HANDOFF)/$(TOP)_ss.lib $(TOP_HANDOFF)/$(TOP).lef &: $(TOP_DIR)/7_final.odb $(TOP_PARTITION_LIBS) \
                         $(call content,$(TOP_DIR)/stamps/handoff,flow/common/write_views.tcl $(TOP_FUNC_SDC))
	@mkdir -p $(TOP_HANDOFF)
	CORNER=ss $(TOP_HANDOFF_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(TOP_HANDOFF)/views_ss.log

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_DIR)/7_final.odb $(TOP_PARTITION_LIBS) \
                             $(call content,$(TOP_DIR)/stamps/handoff,flow/common/write_views.tcl $(TOP_FUNC_SDC))
	@mkdir -p $(TOP_HANDOFF)
	CORNER=$* $(TOP_HANDOFF_ENV) $(PNR_TOP) flow/common/write_views.tcl 2>&1 | tee $(TOP_HANDOFF)/views_$*.log

# Latest top stage against the RTL
top-equiv: equiv-$(TOP)

clean-top:
	rm -rf $(TOP_DIR)

# Picture of the whole routed top with its partitions, from the merged GDS (doc/images/awg_top.png)
# M6 to M9 are left out, since the straps and the top's M7 routes hide the partitions.
.PHONY: top-picture
top-picture: $(TOP_DIR)/7_final.gds
	@mkdir -p $(TOP_DIR)/images
	$(PYTHON_EXE) scripts/gds_picture.py $< $(TOP_DIR)/images/awg_top.png \
	  --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  --hide M6 --hide M7 --hide M8 --hide M9 --width 1400

# Slow edges of the final top
# The count of cell inputs whose edge at SS is slower than the route repair's threshold, which the
# crosstalk buffering holds down. The target reports and judges nothing.
.PHONY: top-slow-edges
top-slow-edges: $(TOP_DIR)/7_final.odb $(TOP_BACKEND_VIEWS)
	$(TOP_BACKEND_ENV) $(call PNR_AT,1) $(TOP_FLOW)/slow_edges.tcl 2>&1 | grep '^slow edges:'

# Crosstalk bound of the final top
# The final wires are extracted again with every coupling kept between its pair of nets, and both
# modes are timed with the couplings counted twice on the late side and left out on the early
# side, and once as extracted for reference. The partitions count by their views. The script must
# first refuse a SPEF whose couplings are all counted as ground, and the target fails while a worst
# slack of the report is negative.
.PHONY: top-coupling-bound
COUPLING_BOUND_THREADS := 3
COUPLING_BOUND_BAD := tests/cases/coupling_grounded.spef
COUPLING_BOUND_TCL := $(TOP_FLOW)/coupling_bound.tcl tools/extraction_options.tcl $(COUPLING_BOUND_BAD)

top-coupling-bound: $(TOP_DIR)/reports/coupling_bound.txt
	@grep -qx 'result: pass' $< || { echo "top-coupling-bound: $< holds negative slack or no result"; exit 1; }

$(TOP_DIR)/reports/coupling_bound.txt: $(TOP_DIR)/7_final.odb $(TOP_BACKEND_VIEWS) \
                                       $(call content,$(TOP_DIR)/reports/coupling_bound.stamp,$(COUPLING_BOUND_TCL) $(TOP_BACKEND_TCL))
	@mkdir -p $(dir $@)
	! STAGE=7_final REPORT_FILE=$(dir $@)coupling_bound_grounded.txt COUPLING_SPEF=$(COUPLING_BOUND_BAD) $(TOP_BACKEND_ENV) \
	  $(call PNR_AT,$(COUPLING_BOUND_THREADS)) $(TOP_FLOW)/coupling_bound.tcl > $(dir $@)coupling_bound_grounded.log 2>&1
	grep 'holds no coupling capacitor between two nets' $(dir $@)coupling_bound_grounded.log
	STAGE=7_final REPORT_FILE=$@ $(TOP_BACKEND_ENV) $(call PNR_AT,$(COUPLING_BOUND_THREADS)) $(TOP_FLOW)/coupling_bound.tcl 2>&1 \
	  | tee $(dir $@)coupling_bound.log

# Hold cells by path group
# The report times a stage of the top with its wires, the final one unless HOLD_CELLS_STAGE names
# another, and counts every hold cell once, in the path group of its worst hold path. The hold
# cell names of each stage database tell which stage inserted a cell. A cell counts as unneeded
# when its worst path keeps HOLD_CELLS_MARGIN without the hold cells on it (the clock tree stage
# repairs to 10 ps). The targets take the layout as it stands and build nothing. The script must
# first stop on the placed database, which holds no hold cell, and on the ECO database with one
# hold cell cut from its loads, which no group takes.
.PHONY: top-hold-cells
HOLD_CELLS_STAGE ?= 7_final
HOLD_CELLS_MARGIN ?= 0
HOLD_CELLS_THREADS := 3
HOLD_CELLS_SCRATCH := build/hold_scratch

# $(call hold_cells,LEVEL_DIR,STAGE_ENV)
define hold_cells
@mkdir -p $(1)/reports $(HOLD_CELLS_SCRATCH)/$(notdir $(1))
for stage in 5_cts 6_2_route 6_3_eco; do \
  DB_FILE=$(1)/$$stage.odb NAMES_FILE=$(1)/reports/hold_cells_names_$$stage.txt $(call PNR_AT,1) \
    $(TOP_FLOW)/hold_cell_names.tcl > $(1)/reports/hold_cells_names_$$stage.log 2>&1 \
    || { tail -3 $(1)/reports/hold_cells_names_$$stage.log; exit 1; }; \
  grep '^hold cell names:' $(1)/reports/hold_cells_names_$$stage.log; \
done
! STAGE=4_place REPORT_FILE=$(HOLD_CELLS_SCRATCH)/$(notdir $(1))/hold_cells_4_place.rpt \
  HOLD_NAMES_DIR=$(1)/reports $(2) $(call PNR_AT,$(HOLD_CELLS_THREADS)) $(TOP_FLOW)/hold_cells.tcl \
  > $(1)/reports/hold_cells_bad_empty.log 2>&1
grep 'holds no hold cell' $(1)/reports/hold_cells_bad_empty.log
DB_FILE=$(1)/6_3_eco.odb CUT_DB=$(HOLD_CELLS_SCRATCH)/$(notdir $(1))/6_3_eco.odb $(call PNR_AT,1) \
  tests/cases/hold_cell_cut.tcl 2>&1 | grep '^hold cell cut:'
ln -sf $(abspath $(1)/6_3_eco.spef) $(HOLD_CELLS_SCRATCH)/$(notdir $(1))/6_3_eco.spef
! STAGE=6_3_eco REPORT_FILE=$(HOLD_CELLS_SCRATCH)/$(notdir $(1))/hold_cells_cut.rpt \
  HOLD_NAMES_DIR=$(1)/reports $(2) RESULTS_DIR=$(HOLD_CELLS_SCRATCH)/$(notdir $(1)) \
  $(call PNR_AT,$(HOLD_CELLS_THREADS)) $(TOP_FLOW)/hold_cells.tcl > $(1)/reports/hold_cells_bad_cut.log 2>&1
grep 'hold cells are unclassified' $(1)/reports/hold_cells_bad_cut.log
STAGE=$(HOLD_CELLS_STAGE) REPORT_FILE=$(1)/reports/hold_cells_$(HOLD_CELLS_STAGE).rpt HOLD_NAMES_DIR=$(1)/reports \
  HOLD_MARGIN=$(HOLD_CELLS_MARGIN) $(2) $(call PNR_AT,$(HOLD_CELLS_THREADS)) $(TOP_FLOW)/hold_cells.tcl 2>&1 \
  | tee $(1)/reports/hold_cells_$(HOLD_CELLS_STAGE).log
endef

top-hold-cells:
	$(call hold_cells,$(TOP_DIR),$(TOP_BACKEND_ENV))

# Crosstalk estimate of the final top with timing windows
# The bound's session also times the router's own crosstalk estimate, which counts a neighbour
# only where its timing window meets the edge, and reports it beside the bound. This target fails
# while a worst slack of the estimate is negative, and the bound's target keeps failing on the
# bound. The script must first refuse the estimate at factor 1, which counts no crosstalk and so
# equals the reference.
.PHONY: top-crosstalk-window
CROSSTALK_WINDOW_TCL := $(COUPLING_BOUND_TCL) tools/crosstalk_window.tcl

# Time the bound again when the hook changes, since its session times the estimate too
$(TOP_DIR)/reports/coupling_bound.txt: $(call content,$(TOP_DIR)/reports/coupling_bound_window.stamp,tools/crosstalk_window.tcl)

top-crosstalk-window: $(TOP_DIR)/reports/crosstalk_window.txt
	@grep -qx 'estimate result: pass' $< || { echo "top-crosstalk-window: $< holds negative slack or no result"; exit 1; }

$(TOP_DIR)/reports/crosstalk_window.txt: $(TOP_DIR)/7_final.odb $(TOP_BACKEND_VIEWS) \
                                         $(call content,$(TOP_DIR)/reports/crosstalk_window.stamp,$(CROSSTALK_WINDOW_TCL) $(TOP_BACKEND_TCL))
	@mkdir -p $(dir $@)
	! STAGE=7_final REPORT_FILE=$(dir $@)crosstalk_window_factor_1.txt CROSSTALK_FACTOR=1 COUPLING_VERDICT=estimate \
	  $(TOP_BACKEND_ENV) $(call PNR_AT,$(COUPLING_BOUND_THREADS)) $(TOP_FLOW)/coupling_bound.tcl \
	  > $(dir $@)crosstalk_window_factor_1.log 2>&1
	grep 'crosstalk estimate equals the reference' $(dir $@)crosstalk_window_factor_1.log
	STAGE=7_final REPORT_FILE=$@ COUPLING_VERDICT=estimate $(TOP_BACKEND_ENV) $(call PNR_AT,$(COUPLING_BOUND_THREADS)) \
	  $(TOP_FLOW)/coupling_bound.tcl 2>&1 | tee $(dir $@)crosstalk_window.log
