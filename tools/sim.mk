# Simulation check commands

# Run settings
# The checks run at four threads beside the layout runs, and a simulation that outlasts its limit
# fails. They read the latest database of each level and never run a stage of the flow.
SIM_THREADS := 4
SIM_TIMEOUT := 1800
SIM_SEED ?= 1
SIM_CHECK = python3 tools/sim_check.py --threads $(SIM_THREADS) --timeout $(SIM_TIMEOUT) --seed $(SIM_SEED)

# Level settings
# The top is simulated with the partition netlist inside, so that every chain is shifted end to end.
SIM_awg_partition := --harness partition --chains 10
SIM_awg_top := --harness top --chains 83 --block awg_partition

# A netlist file can stand in for a level's database, for example SIM_NETLISTS="awg_top=FILE".
SIM_NETLIST_OPTIONS = $(addprefix --netlist ,$(SIM_NETLISTS))

# Pattern rules are never tried for phony targets, so these are left off .PHONY.
scan-sim-%:
	$(SIM_CHECK) --check scan --level $* $(SIM_$*) $(SIM_NETLIST_OPTIONS)

xcheck-%:
	$(SIM_CHECK) --check xcheck --level $* $(SIM_$*) $(SIM_NETLIST_OPTIONS)

# Testbench run in the simulator
# BENCH is a variant that tb/bench_config.py wrote, for example
# make bench-sim BENCH=build/tb_work/config/top_a1 BENCH_TOP=awg_top_tb BENCH_ARGS="+test=gate +revision=A1"
BENCH_MODELS = $(addprefix -v ,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)))

.PHONY: bench-sim
bench-sim:
	poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify $(BENCH_MODELS) -f $(BENCH).f \
	  --top $(BENCH_TOP) $(BENCH_ARGS)
