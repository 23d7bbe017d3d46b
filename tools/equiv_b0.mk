# B0 equivalence commands

# Level settings
# B0's partition is proved against B0's whole source list with A0's partition settings. The bad
# input is the same netlist against the list with A0's tie-low in place of B0's tie-high.
EQUIV_B0_$(PARTITION) = --sources "$(B0_PARTITION_RTL)" --clock clk --scan-out scan_out
EQUIV_B0_BAD_$(PARTITION) = --sources "$(subst $(B0_RTL_DIR)/awg_round_tie.sv,rtl/awg_round_tie.sv,$(B0_PARTITION_RTL))" \
                            --clock clk --scan-out scan_out
B0_EQUIV_DIR := build/equiv

.PHONY: b0-partition-equiv

# Prove B0's latest partition stage against B0's RTL
# The bad input runs first and must end NOT-EQUIVALENT (exit 1), not in a pass or no answer.
b0-partition-equiv:
	@mkdir -p $(B0_EQUIV_DIR)
	@$(EQUIV_RUN) --design $(PARTITION) $(EQUIV_B0_BAD_$(PARTITION)) --results $(B0_PARTITION_DIR) \
	  --out $(B0_EQUIV_DIR)/$(PARTITION)_b0_bad > $(B0_EQUIV_DIR)/$(PARTITION)_b0_bad.log 2>&1; \
	status=$$?; \
	grep -E "^equiv: .*(Verdict|FAIL)" $(B0_EQUIV_DIR)/$(PARTITION)_b0_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $(B0_EQUIV_DIR)/$(PARTITION)_b0_bad.log; then \
	  echo "equiv: FAIL, the B0 netlist against A0's tie-low did not end NOT-EQUIVALENT (exit $$status)"; exit 1; \
	fi; \
	echo "equiv: the B0 netlist against A0's tie-low ended NOT-EQUIVALENT, as it must"
	$(EQUIV_RUN) --design $(PARTITION) $(EQUIV_B0_$(PARTITION)) --results $(B0_PARTITION_DIR) \
	  --out $(B0_EQUIV_DIR)/$(PARTITION)_b0 2>&1 | tee $(B0_EQUIV_DIR)/$(PARTITION)_b0.log
