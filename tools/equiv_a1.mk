# A1 equivalence commands

# Level settings
# Each A1 stage netlist is proved against the A1 copy of the RTL with the A0 level's settings.
EQUIV_A1_$(PARTITION) := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(EQUIV_$(PARTITION)))
EQUIV_A1_$(TOP) := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(EQUIV_$(TOP)))

# Hints
# A1 has no synthesis of its own, so its hints come from A0's stages in a folder of the A1 level.
# The partition's stages are A1's once the rounding tie is a tie-high, as the A1 patch makes it in
# the RTL. The top's stages lead the proof astray at the trigger register, where it ended
# INCONCLUSIVE, so the top is proved with an empty stage folder and no hints.
A1_ROUND_TIE_SED := 's/TIELOx1_ASAP7_75t_R (\\u_predistorter\.u_round_tie\.)u_tie_low  \(\.L\(/TIEHIx1_ASAP7_75t_R \1u_tie_high  (.H(/'

a1_hints_$(PARTITION) = \
	cp -r $(PARTITION_DIR)/1_synth_stages $(1)/1_synth_stages; \
	sed -i -E $(A1_ROUND_TIE_SED) $(1)/1_synth_stages/*.v; \
	if grep -l "u_round_tie.u_tie_low" $(1)/1_synth_stages/*.v; then \
	  echo "equiv: the rounding tie of the stages above was not swapped"; exit 1; \
	fi
a1_hints_$(TOP) = mkdir -p $(1)/1_synth_stages

# Run one proof and keep its summary
# LEVEL NETLIST RUN_FOLDER. The summary keeps the verdict lines and the exit code, and is written
# whatever the verdict.
a1_equiv_run = \
	rm -rf $(3)_hints; \
	mkdir -p $(3)_hints; \
	$(call a1_hints_$(1),$(3)_hints); \
	$(EQUIV_RUN) --design $(1) $(EQUIV_A1_$(1)) --results $(3)_hints --netlist $(2) --out $(3) 2>&1 | tee $(3).log; \
	status=$$?; \
	grep -E '^equiv: (netlist: given|reference findings|.*Verdict:|eqcheck:|compared|hints|why|FAIL|$(1): )' $(3).log \
	  | cut -c1-400 > $(3)_summary.txt; \
	echo "equiv: exit $$status" >> $(3)_summary.txt

.PHONY: partition-a1-equiv top-a1-equiv equiv-a1-$(PARTITION) equiv-a1-$(TOP)
partition-a1-equiv: equiv-a1-$(PARTITION)
top-a1-equiv: equiv-a1-$(TOP)

# Prove a level's A1 stage netlist against the A1 RTL
# The bad input runs first: the stage netlist with the change undone by a script of
# tests/cases must end NOT-EQUIVALENT (exit 1), not in a pass or no answer.
equiv-a1-$(PARTITION): $(A1_PARTITION_DIR)/$(A1_STAGE).v a1-rtl
equiv-a1-$(TOP): $(A1_TOP_DIR)/$(A1_STAGE).v a1-rtl
equiv-a1-$(PARTITION) equiv-a1-$(TOP): equiv-a1-%:
	@mkdir -p build/$*_a1/equiv_bad
	sed -f tests/cases/a1_$(subst awg_,,$*)_equiv_bad.sed build/$*_a1/$(A1_STAGE).v > build/$*_a1/equiv_bad/$(A1_STAGE).v
	@$(call a1_equiv_run,$*,build/$*_a1/equiv_bad/$(A1_STAGE).v,build/$*_a1/equiv_bad/run); \
	cat build/$*_a1/equiv_bad/run_summary.txt; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" build/$*_a1/equiv_bad/run_summary.txt; then \
	  echo "equiv: FAIL, the netlist with the change undone did not end NOT-EQUIVALENT"; exit 1; \
	fi
	@$(call a1_equiv_run,$*,build/$*_a1/$(A1_STAGE).v,build/$*_a1/equiv); \
	cat build/$*_a1/equiv_summary.txt; \
	exit $$status
