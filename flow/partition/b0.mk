# Partition of revision B0

.PHONY: b0-partition b0-partition-synth b0-partition-floorplan b0-partition-pdn b0-partition-place \
        b0-partition-def b0-partition-stages b0-partition-cts b0-partition-route b0-partition-eco \
        b0-partition-finish b0-partition-gds clean-b0-partition

# Settings
# B0 runs the partition's stage scripts of A0 on its own RTL, constraints and folder. The thread
# count is fixed, since it is part of each stage's stamp. The die is A0's, and the rounding tie
# is the tie-high that A1 joined by metal.
B0_THREADS := 6
B0_PARTITION_DIR := build/$(PARTITION)_b0
B0_PARTITION_FUNC_SDC := constraints/$(PARTITION)_b0.func.sdc
B0_PARTITION_SHIFT_SDC := constraints/$(PARTITION)_b0.shift.sdc
B0_PARTITION_SDC := $(B0_PARTITION_FUNC_SDC) $(B0_PARTITION_SHIFT_SDC)
B0_PARTITION_DIE := 105.786x266.220
B0_ROUND_TIE := u_predistorter.u_round_tie.u_tie_high
B0_PARTITION_ENV := DESIGN=$(PARTITION) RESULTS_DIR=$(B0_PARTITION_DIR) FUNC_SDC=$(B0_PARTITION_FUNC_SDC) \
                    MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT) DIE_SIZE="$(subst x, ,$(B0_PARTITION_DIE))" ROUND_TIE=$(B0_ROUND_TIE)
B0_PARTITION_BACKEND_ENV := $(B0_PARTITION_ENV) SHIFT_SDC=$(B0_PARTITION_SHIFT_SDC)
B0_PARTITION_BACKEND_TCL := $(PARTITION_FLOW)/scenes.tcl flow/common/scenes.tcl $(PARTITION_FLOW)/config.tcl $(COMMON_TCL) \
                            $(B0_PARTITION_SDC)

B0_PARTITION_STAGES := $(addprefix $(B0_PARTITION_DIR)/,1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb placed.def \
                       5_cts.odb 6_2_route.odb 6_3_eco.odb 7_final.odb reports/4_place_stages.rpt \
                       reports/5_cts_stages.rpt)
$(B0_PARTITION_STAGES): THREADS := $(B0_THREADS)

b0-partition: b0-partition-def b0-partition-stages

b0-partition-synth: $(B0_PARTITION_DIR)/1_synth.v
b0-partition-floorplan: $(B0_PARTITION_DIR)/2_floorplan.odb
b0-partition-pdn: $(B0_PARTITION_DIR)/3_pdn.odb
b0-partition-place: $(B0_PARTITION_DIR)/4_place.odb
b0-partition-def: $(B0_PARTITION_DIR)/placed.def
b0-partition-cts: $(B0_PARTITION_DIR)/5_cts.odb
b0-partition-route: $(B0_PARTITION_DIR)/6_2_route.odb
b0-partition-eco: $(B0_PARTITION_DIR)/6_3_eco.odb
b0-partition-finish: $(B0_PARTITION_DIR)/7_final.odb
b0-partition-gds: $(B0_PARTITION_DIR)/7_final.gds

# Synthesis of B0's file list with B0's constraints
$(B0_PARTITION_DIR)/1_synth.v: $(call content,$(B0_PARTITION_DIR)/stamps/synth,tools/synth_partition.tcl $(B0_PARTITION_RTL) \
                                $(B0_PARTITION_SDC) THREADS=$(B0_THREADS))
	@mkdir -p $(B0_PARTITION_DIR)
	SYNTH_RTL="$(B0_PARTITION_RTL)" SYNTH_SDC=$(B0_PARTITION_FUNC_SDC) SYNTH_TIE=TIEHIx1_ASAP7_75t_R \
	  $(SYNTH_PARTITION) $(B0_PARTITION_DIR) $(B0_THREADS) 2>&1 | tee $(B0_PARTITION_DIR)/1_synth.log

$(B0_PARTITION_DIR)/2_floorplan.odb: $(B0_PARTITION_DIR)/1_synth.v \
                                     $(call content,$(B0_PARTITION_DIR)/stamps/floorplan,$(PARTITION_FLOW)/floorplan.tcl \
                                     $(PARTITION_FLOW)/scan.tcl $(PARTITION_FLOW)/config.tcl $(COMMON_TCL) \
                                     $(B0_PARTITION_FUNC_SDC) MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT) \
                                     DIE_SIZE=$(B0_PARTITION_DIE) THREADS=$(B0_THREADS))
	$(B0_PARTITION_ENV) $(PNR) $(PARTITION_FLOW)/floorplan.tcl 2>&1 | tee $(B0_PARTITION_DIR)/2_floorplan.log

$(B0_PARTITION_DIR)/3_pdn.odb: $(B0_PARTITION_DIR)/2_floorplan.odb \
                               $(call content,$(B0_PARTITION_DIR)/stamps/pdn,$(PARTITION_FLOW)/pdn.tcl $(COMMON_TCL) \
                               THREADS=$(B0_THREADS))
	$(B0_PARTITION_ENV) $(PNR) $(PARTITION_FLOW)/pdn.tcl 2>&1 | tee $(B0_PARTITION_DIR)/3_pdn.log

$(B0_PARTITION_DIR)/4_place.odb: $(B0_PARTITION_DIR)/3_pdn.odb \
                                 $(call content,$(B0_PARTITION_DIR)/stamps/place,$(PARTITION_FLOW)/place.tcl \
                                 $(PARTITION_FLOW)/spares.tcl flow/common/spares.tcl $(PARTITION_FLOW)/scan.tcl \
                                 $(PARTITION_FLOW)/config.tcl $(COMMON_TCL) $(B0_PARTITION_FUNC_SDC) \
                                 ROUND_TIE=$(B0_ROUND_TIE) THREADS=$(B0_THREADS))
	$(B0_PARTITION_ENV) $(PNR) $(PARTITION_FLOW)/place.tcl 2>&1 | tee $(B0_PARTITION_DIR)/4_place.log

$(B0_PARTITION_DIR)/placed.def: $(B0_PARTITION_DIR)/4_place.odb \
                                $(call content,$(B0_PARTITION_DIR)/stamps/def,flow/common/write_def.tcl)
	$(B0_PARTITION_ENV) STAGE=4_place DEF_FILE=$@ $(PNR) flow/common/write_def.tcl 2>&1 | tee $(B0_PARTITION_DIR)/placed_def.log

# Timing by pipeline stage
# Both modes at SS, each end grouped by the register stage that captures it, on the placed
# database or on a later one (make build/awg_partition_b0/reports/5_cts_stages.rpt).
b0-partition-stages: $(B0_PARTITION_DIR)/reports/4_place_stages.rpt

$(B0_PARTITION_DIR)/reports/%_stages.rpt: $(B0_PARTITION_DIR)/%.odb \
                                          $(call content,$(B0_PARTITION_DIR)/stamps/stages,$(PARTITION_FLOW)/stages.tcl \
                                          $(B0_PARTITION_BACKEND_TCL))
	@mkdir -p $(dir $@)
	STAGE=$* REPORT_FILE=$@ $(B0_PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/stages.tcl 2>&1 \
	  | tee $(B0_PARTITION_DIR)/$*_stages.log

# Clock tree, routing, ECO and finish
# The SRAM clock buffers stand 3 um further into the row than in A0. B0's tree sizes most of them
# BUFx16f, and one at the end of a rail beside its SRAM, 4 um from the nearest via stack, dropped
# 1.03% of VDD where the limit is 1%.
B0_SRAM_BUFFER_INSET := 3.0
$(B0_PARTITION_DIR)/5_cts.odb: $(B0_PARTITION_DIR)/4_place.odb \
                               $(call content,$(B0_PARTITION_DIR)/stamps/cts,$(PARTITION_FLOW)/cts.tcl flow/common/clock.tcl \
                               tools/cts_options.tcl $(B0_PARTITION_BACKEND_TCL) ROUND_TIE=$(B0_ROUND_TIE) THREADS=$(B0_THREADS) \
                               SRAM_BUFFER_INSET=$(B0_SRAM_BUFFER_INSET))
	SRAM_BUFFER_INSET=$(B0_SRAM_BUFFER_INSET) $(B0_PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/cts.tcl 2>&1 \
	  | tee $(B0_PARTITION_DIR)/5_cts.log

$(B0_PARTITION_DIR)/6_2_route.odb: $(B0_PARTITION_DIR)/5_cts.odb \
                                   $(call content,$(B0_PARTITION_DIR)/stamps/route,$(PARTITION_FLOW)/route.tcl \
                                   $(B0_PARTITION_BACKEND_TCL) THREADS=$(B0_THREADS))
	$(B0_PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/route.tcl 2>&1 | tee $(B0_PARTITION_DIR)/6_route.log

$(B0_PARTITION_DIR)/6_3_eco.odb: $(B0_PARTITION_DIR)/6_2_route.odb \
                                 $(call content,$(B0_PARTITION_DIR)/stamps/eco,$(PARTITION_FLOW)/eco.tcl \
                                 $(B0_PARTITION_BACKEND_TCL) THREADS=$(B0_THREADS))
	$(B0_PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/eco.tcl 2>&1 | tee $(B0_PARTITION_DIR)/6_3_eco.log

$(B0_PARTITION_DIR)/7_final.odb $(B0_PARTITION_DIR)/7_final.def $(B0_PARTITION_DIR)/7_final.v &: \
    $(B0_PARTITION_DIR)/6_3_eco.odb \
    $(call content,$(B0_PARTITION_DIR)/stamps/finish,$(PARTITION_FLOW)/finish.tcl $(B0_PARTITION_BACKEND_TCL) THREADS=$(B0_THREADS))
	$(B0_PARTITION_BACKEND_ENV) $(PNR) $(PARTITION_FLOW)/finish.tcl 2>&1 | tee $(B0_PARTITION_DIR)/7_finish.log

# Merge of the final DEF with the kit's cell layouts, as for A0
$(B0_PARTITION_DIR)/7_final.gds: $(B0_PARTITION_DIR)/7_final.def $(call content,$(B0_PARTITION_DIR)/stamps/gds,flow/common/gds.py)
	python3 flow/common/gds.py --def $< --out $@ --top $(PARTITION) \
	  $(foreach sram,$(PARTITION_SRAMS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(sram).lef --empty $(sram)) \
	  2>&1 | tee $(B0_PARTITION_DIR)/7_gds.log

clean-b0-partition:
	rm -rf $(B0_PARTITION_DIR)
include tools/equiv_b0.mk
