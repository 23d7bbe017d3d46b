# Revision B0

# Source files
# B0 is A0's RTL with the modules that B0 changes taken from rtl/b0/, where each keeps its module
# name and file name. A1's two changes are the first of them.
B0_RTL_DIR := rtl/b0
b0_files = $(foreach file,$(1),$(if $(wildcard $(B0_RTL_DIR)/$(notdir $(file))),$(B0_RTL_DIR)/$(notdir $(file)),$(file)))
B0_PARTITION_RTL = $(call b0_files,$(call design_files,designs/awg_partition.json))
B0_TOP_RTL = $(call b0_files,$(call design_files,designs/awg_top.json))

# Show the source lists
.PHONY: b0-files
b0-files:
	@echo "partition: $(B0_PARTITION_RTL)"
	@echo "top: $(B0_TOP_RTL)"
