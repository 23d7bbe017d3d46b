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
