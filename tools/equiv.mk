# Equivalence commands

# Proof settings
# The proof runs at four threads beside the layout runs. The budget ends an open search well
# inside the time that continuous integration allows for every step.
EQUIV_THREADS := 4
EQUIV_BUDGET := 300
EQUIV_RUN = python3 tools/equiv.py --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# Level settings
# The RTL ties the scan outputs low, so both sides lose them and scan_en is held low.
EQUIV_awg_partition := --rtl rtl/awg_partition.sv --clock clk --scan-out scan_out
EQUIV_awg_top := --rtl rtl/awg_top.sv --clock clk --clock s_axi_aclk --scan-out scan_out --blackbox awg_partition

.PHONY: partition-equiv top-equiv equiv-awg_partition equiv-awg_top

# Prove the latest stage of a level against its RTL
equiv-awg_partition equiv-awg_top: equiv-%:
	@mkdir -p build/equiv
	$(EQUIV_RUN) --design $* $(EQUIV_$*) 2>&1 | tee build/equiv/$*.log
