{
  "top": "awg_partition",
  "files": [
    "rtl/awg_clock_gate.sv",
    "rtl/awg_round_tie.sv",
    "rtl/awg_sram_256x128.sv",
    "rtl/awg_sram_64x256.sv",
    "rtl/awg_lane_control.sv",
    "rtl/awg_coefficient_memory.sv",
    "rtl/awg_address_generator.sv",
    "rtl/awg_sample_memory.sv",
    "rtl/awg_farrow.sv",
    "rtl/awg_predistorter.sv",
    "rtl/awg_lane_output.sv",
    "rtl/awg_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "awg_partition_tb",
    "files": ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeram7_64x256.sv", "tb/awg_partition_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=load +seed=1",
      "+test=fire +seed=1",
      "+test=fire +seed=2",
      "+test=saturation +seed=1",
      "+test=rounding +seed=1",
      "+test=restart +seed=1",
      "+test=enable +seed=1",
      "+test=reset_traffic +seed=1",
      "+test=reset_access +seed=1",
      "+test=workload +seed=1",
      "+test=soak +seed=1",
      "+test=soak +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/awg_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/awg_partition.func.sdc"]},
  "goal": {"figure": "bench_channel_rate_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
