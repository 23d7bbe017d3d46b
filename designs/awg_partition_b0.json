{
  "top": "awg_partition",
  "files": [
    "rtl/awg_clock_gate.sv",
    "rtl/b0/awg_round_tie.sv",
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
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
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
      "+test=ties +seed=1 +revision=A1 +period_ns=0.666",
      "+test=load +seed=1 +revision=A1 +period_ns=0.666",
      "+test=fire +seed=1 +revision=A1 +period_ns=0.666",
      "+test=fire +seed=2 +revision=A1 +period_ns=0.666",
      "+test=saturation +seed=1 +revision=A1 +period_ns=0.666",
      "+test=rounding +seed=1 +revision=A1 +period_ns=0.666",
      "+test=restart +seed=1 +revision=A1 +period_ns=0.666",
      "+test=enable +seed=1 +revision=A1 +period_ns=0.666",
      "+test=reset_traffic +seed=1 +revision=A1 +period_ns=0.666",
      "+test=reset_access +seed=1 +revision=A1 +period_ns=0.666",
      "+test=workload +seed=1 +revision=A1 +period_ns=0.666",
      "+test=soak +seed=1 +revision=A1 +period_ns=0.666"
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
      "constraints/awg_partition_b0.func.sdc"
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
