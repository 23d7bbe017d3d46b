{
  "top": "awg_partition",
  "files": [
    "build/a1/rtl/awg_clock_gate.sv",
    "build/a1/rtl/awg_round_tie.sv",
    "build/a1/rtl/awg_sram_256x128.sv",
    "build/a1/rtl/awg_sram_64x256.sv",
    "build/a1/rtl/awg_lane_control.sv",
    "build/a1/rtl/awg_coefficient_memory.sv",
    "build/a1/rtl/awg_address_generator.sv",
    "build/a1/rtl/awg_sample_memory.sv",
    "build/a1/rtl/awg_farrow.sv",
    "build/a1/rtl/awg_predistorter.sv",
    "build/a1/rtl/awg_lane_output.sv",
    "build/a1/rtl/awg_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "awg_partition_tb",
    "files": [
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "tb/awg_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ties +seed=1 +revision=A1",
      "+test=load +seed=1 +revision=A1",
      "+test=fire +seed=1 +revision=A1",
      "+test=fire +seed=2 +revision=A1",
      "+test=saturation +seed=1 +revision=A1",
      "+test=rounding +seed=1 +revision=A1",
      "+test=restart +seed=1 +revision=A1",
      "+test=enable +seed=1 +revision=A1",
      "+test=reset_traffic +seed=1 +revision=A1",
      "+test=reset_access +seed=1 +revision=A1",
      "+test=workload +seed=1 +revision=A1",
      "+test=soak +seed=1 +revision=A1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/awg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/awg_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
