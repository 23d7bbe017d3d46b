# Revision B0 bench runs

.PHONY: b0-bench b0-bench-bad

# Run settings
# Every run of A1's benches goes on B0's sources with the period of B0's core clock added, through
# the sign-off's bench check against B0's limits, exactly as the A1 runs go.
B0_PERIOD_NS := 0.666
B0_BENCH_CONFIG := $(TB_CONFIG)/b0
b0_bench_config = python3 scripts/b0_bench_config.py $(1) $(B0_BENCH_CONFIG)/$(2) --period-ns $(B0_PERIOD_NS) $(3)
B0_PARTITION_BENCH_ARGS = --files "$(B0_PARTITION_RTL)" --limits signoff/$(PARTITION)_b0.limits.toml \
                          --level signoff/$(PARTITION).toml
B0_TOP_BENCH_ARGS = --files "$(B0_TOP_RTL)" --limits signoff/$(TOP)_b0.limits.toml --level signoff/$(TOP).toml \
                    --define CORE_PROBES
b0_bench_run = signoff run $(B0_BENCH_CONFIG)/$(1).toml --only bench --out $(TB_WORK)/b0_$(1) -j $(TB_THREADS)

# Both levels
# The bad input is run first, so that a configuration that does not reach B0's sources stops the
# target. Both levels then run even when the first fails, so that one call reports every miss.
b0-bench: b0-bench-bad tb-cases-check
	$(call b0_bench_config,designs/$(PARTITION)_a1.json,partition,$(B0_PARTITION_BENCH_ARGS))
	$(call b0_bench_config,designs/$(TOP)_a1.json,top,$(B0_TOP_BENCH_ARGS))
	@status=0; \
	$(call b0_bench_run,partition) || status=1; \
	$(call b0_bench_run,top) || status=1; \
	exit $$status

# Bad input
# The rounding ties run on B0's sources with A0's tie-low in place of B0's tie-high, and must fail
# on the stream.
b0-bench-bad:
	$(call b0_bench_config,designs/$(PARTITION)_a1.json,partition_bad,$(B0_PARTITION_BENCH_ARGS) \
	  --swap rtl/awg_round_tie.sv --only "+test=ties")
	@if $(call b0_bench_run,partition_bad); then echo "b0-bench-bad: FAIL, the ties passed with the tie-low"; exit 1; fi
	@grep -h -m 3 "ERROR edge.*stream: expected" $(TB_WORK)/b0_partition_bad/bench/run.*.log \
	  || { echo "b0-bench-bad: FAIL, the ties did not fail on the stream"; exit 1; }
	@echo "b0-bench-bad: PASS, the ties failed on B0's sources with the tie-low"
