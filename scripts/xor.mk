# A0-to-A1 layout comparison

.PHONY: xor-a1 xor-a0 xor-bad
XOR_DIR := build/xor_work
XOR_THREADS := 3
XOR = python3 scripts/xor_gds.py --threads $(XOR_THREADS)

# GDS of a revision and level, and its copy beside the comparison
# A1's stage name is the ECO stage's own.
XOR_A1_STAGE := $(or $(A1_STAGE),7_final)
xor_source = build/$(2)$(if $(filter A1,$(1)),_a1/$(XOR_A1_STAGE),/7_final).gds
xor_copy = $(XOR_DIR)/$(1)/$(2).gds

# Copy a level's GDS before comparing it
# The levels can be rebuilt while a comparison runs, so each run reads a copy, refreshed when the
# content has changed. Nothing here builds a level: a GDS that is missing stops the comparison.
define xor_snapshot
@mkdir -p $(XOR_DIR)/$(1)
cmp -s $(call xor_source,$(1),$(2)) $(call xor_copy,$(1),$(2)) || cp $(call xor_source,$(1),$(2)) $(call xor_copy,$(1),$(2))
endef

# A1 against A0 at both levels
# Only metal and vias from M1 up may differ. The bad cases run first, so that a rejection is seen
# whatever the levels give.
xor-a1: xor-bad xor-a1-$(PARTITION) xor-a1-$(TOP)

xor-a1-%:
	$(call xor_snapshot,A0,$*)
	$(call xor_snapshot,A1,$*)
	rm -f $(XOR_DIR)/xor_$*_A0_A1.txt
	$(XOR) --top $* --old $(call xor_copy,A0,$*) --new $(call xor_copy,A1,$*) --report $(XOR_DIR)/xor_$*_A0_A1.txt

# A0 against itself, which must give no difference on any layer
xor-a0: xor-a0-$(PARTITION) xor-a0-$(TOP)

xor-a0-%:
	$(call xor_snapshot,A0,$*)
	rm -f $(XOR_DIR)/xor_$*_A0_A0.txt
	$(XOR) --top $* --old $(call xor_copy,A0,$*) --new $(call xor_copy,A0,$*) --report $(XOR_DIR)/xor_$*_A0_A0.txt

# Bad cases from the A0 partition
# One logic cell moved off its row must fail below M1, a shape on a layer that the technology
# does not name must fail as unnamed, and a GDS cut short must fail as unreadable.
XOR_BAD_DIR := $(XOR_DIR)/bad
XOR_BAD_OLD := $(call xor_copy,A0,$(PARTITION))

xor-bad:
	$(call xor_snapshot,A0,$(PARTITION))
	@mkdir -p $(XOR_BAD_DIR)
	rm -f $(XOR_BAD_DIR)/*.txt
	python3 scripts/misplace_gds_cell.py $(XOR_BAD_OLD) $(XOR_BAD_DIR)/moved.gds
	! $(XOR) --top $(PARTITION) --old $(XOR_BAD_OLD) --new $(XOR_BAD_DIR)/moved.gds --report $(XOR_BAD_DIR)/moved.txt
	grep -q "^FAIL: differences below M1" $(XOR_BAD_DIR)/moved.txt
	python3 scripts/misplace_gds_cell.py --stray-layer 255/0 $(XOR_BAD_OLD) $(XOR_BAD_DIR)/stray.gds
	! $(XOR) --top $(PARTITION) --old $(XOR_BAD_OLD) --new $(XOR_BAD_DIR)/stray.gds --report $(XOR_BAD_DIR)/stray.txt
	grep -q "^FAIL: layers that the technology does not name: 255/0$$" $(XOR_BAD_DIR)/stray.txt
	head -c 4000000 $(XOR_BAD_OLD) > $(XOR_BAD_DIR)/cut.gds
	! $(XOR) --top $(PARTITION) --old $(XOR_BAD_OLD) --new $(XOR_BAD_DIR)/cut.gds --report $(XOR_BAD_DIR)/cut.txt
	grep -q "^FAIL: cannot read" $(XOR_BAD_DIR)/cut.txt
	@echo "xor-bad: the moved cell, the stray layer and the cut file were rejected"
