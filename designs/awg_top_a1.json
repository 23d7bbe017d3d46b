{
  "top": "awg_top",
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
    "build/a1/rtl/awg_partition.sv",
    "build/a1/rtl/awg_axi_slave.sv",
    "build/a1/rtl/awg_registers.sv",
    "build/a1/rtl/awg_sequencer.sv",
    "build/a1/rtl/awg_distribution.sv",
    "build/a1/rtl/awg_output_stage.sv",
    "build/a1/rtl/awg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "awg_top_tb",
    "files": [
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "tb/awg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=gate +seed=13 +revision=A1",
      "+test=restart +seed=5 +revision=A1",
      "+test=status +seed=6 +revision=A1",
      "+test=host +seed=1 +revision=A1",
      "+test=reads +seed=2 +revision=A1",
      "+test=firing +seed=3 +revision=A1",
      "+test=latency +seed=7 +revision=A1",
      "+test=reset_core +seed=8 +revision=A1",
      "+test=reset_axi +seed=9 +revision=A1",
      "+test=reset_both +seed=10 +revision=A1",
      "+test=reset_start +seed=11 +revision=A1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload +seed=12 +revision=A1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/awg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "awg_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/awg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
