# Testbench runs

# Run settings
# Each set of runs goes through the sign-off's bench check with a configuration of its own, so the
# bench is built and run exactly as the sign-off does it.
TB_WORK := build/tb_work
TB_CONFIG := $(TB_WORK)/config
TB_THREADS := 3
tb_config = python3 tb/bench_config.py $(1) $(TB_CONFIG)/$(2) $(3)
tb_signoff = signoff run $(TB_CONFIG)/$(1).toml --only bench --out $(TB_WORK)/$(1) -j $(TB_THREADS)

.PHONY: tb-cases-check a1-bench a1-bad a0-cases dr5-bench dr5-bad

# Check that the generated cases are current
tb-cases-check:
	python3 tb/gen_a1_cases.py --check

# Revision A1 on the A1 copy of the RTL, every run of both benches
# Both levels run even when the first fails, so that one call reports every miss. The top runs
# with the core probes, so DR-5 is checked on A1 too; the A1 design description leaves them out,
# because the sign-off's design check refuses a bench that reaches inside the design.
a1-bench: a1-rtl tb-cases-check
	$(call tb_config,designs/awg_partition_a1.json,partition_a1)
	$(call tb_config,designs/awg_top_a1.json,top_a1,--define CORE_PROBES)
	@status=0; \
	$(call tb_signoff,partition_a1) || status=1; \
	$(call tb_signoff,top_a1) || status=1; \
	exit $$status

# The new cases on revision A0: the rounding ties at the partition, the trigger scenarios at the top
a0-cases: tb-cases-check
	$(call tb_config,designs/awg_partition.json,partition_cases,--plusargs "+test=ties +seed=1")
	$(call tb_config,designs/awg_top.json,top_cases,--define CORE_PROBES --plusargs "+test=gate +seed=13")
	@status=0; \
	$(call tb_signoff,partition_cases) || status=1; \
	$(call tb_signoff,top_cases) || status=1; \
	exit $$status

# DR-5 on every A0 run of the top that the sign-off makes, with the core probes built in
dr5-bench:
	$(call tb_config,designs/awg_top.json,top_probes,--define CORE_PROBES)
	$(call tb_signoff,top_probes)

# Bad input of the DR-5 assertion
# The run must fail, and on the DR-5 assertion rather than on anything else.
dr5-bad:
	$(call tb_config,designs/awg_top.json,dr5_bad,--define CORE_PROBES --plusargs-file tests/cases/dr5_double_action.args)
	@if $(call tb_signoff,dr5_bad); then \
	  echo "dr5-bad: FAIL, the bench passed with a second core-side action"; exit 1; \
	fi
	@grep -h "DR-5 assertion: second core-side action" $(TB_WORK)/dr5_bad/bench/run.*.log \
	  || { echo "dr5-bad: FAIL, the bench did not fail on the DR-5 assertion"; exit 1; }
	@echo "dr5-bad: PASS, the DR-5 assertion caught the second core-side action"

# Bad inputs of the A1 tests
# The trigger scenarios run on the A1 RTL with the gate moved onto accept (accept = trig_q && !busy),
# which accepts a trigger at the edge that clears busy, and the rounding ties run on the A0 RTL.
# Both must fail.
a1-bad: a1-rtl
	rm -rf $(TB_WORK)/a1_bad_rtl
	mkdir -p $(TB_WORK)/a1_bad_rtl
	cp -r build/a1/rtl $(TB_WORK)/a1_bad_rtl/rtl
	patch -d $(TB_WORK)/a1_bad_rtl -p1 --fuzz=0 --batch < tests/cases/a1_old_gate.patch
	$(call tb_config,designs/awg_top_a1.json,a1_bad_top,--rtl $(TB_WORK)/a1_bad_rtl/rtl --define CORE_PROBES --plusargs "+test=gate +seed=13 +revision=A1")
	$(call tb_config,designs/awg_partition.json,a1_bad_partition,--plusargs "+test=ties +seed=1 +revision=A1")
	@if $(call tb_signoff,a1_bad_top); then echo "a1-bad: FAIL, the trigger scenarios passed on the old gate"; exit 1; fi
	@grep -h "ERROR edge" $(TB_WORK)/a1_bad_top/bench/run.*.log | head -3 | grep . \
	  || { echo "a1-bad: FAIL, the trigger scenarios did not fail on a check"; exit 1; }
	@if $(call tb_signoff,a1_bad_partition); then echo "a1-bad: FAIL, the A1 ties passed on the A0 RTL"; exit 1; fi
	@grep -h "ERROR edge.*stream: expected" $(TB_WORK)/a1_bad_partition/bench/run.*.log | head -3 | grep . \
	  || { echo "a1-bad: FAIL, the A1 ties did not fail on the stream"; exit 1; }
	@echo "a1-bad: PASS, both A1 tests failed on their bad inputs"
