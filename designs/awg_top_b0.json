{
  "top": "awg_top",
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
    "rtl/awg_partition.sv",
    "rtl/awg_axi_slave.sv",
    "rtl/awg_registers.sv",
    "rtl/b0/awg_sequencer.sv",
    "rtl/awg_distribution.sv",
    "rtl/awg_output_stage.sv",
    "rtl/awg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.332,
      "target_ns": 1.332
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
      "+test=gate +seed=13 +revision=A1 +period_ns=0.666",
      "+test=restart +seed=5 +revision=A1 +period_ns=0.666",
      "+test=status +seed=6 +revision=A1 +period_ns=0.666",
      "+test=host +seed=1 +revision=A1 +period_ns=0.666",
      "+test=reads +seed=2 +revision=A1 +period_ns=0.666",
      "+test=firing +seed=3 +revision=A1 +period_ns=0.666",
      "+test=latency +seed=7 +revision=A1 +period_ns=0.666",
      "+test=reset_core +seed=8 +revision=A1 +period_ns=0.666",
      "+test=reset_axi +seed=9 +revision=A1 +period_ns=0.666",
      "+test=reset_both +seed=10 +revision=A1 +period_ns=0.666",
      "+test=reset_start +seed=11 +revision=A1 +verilator+rand+reset+2 +verilator+seed+11 +period_ns=0.666",
      "+test=workload +seed=12 +revision=A1 +period_ns=0.666"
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
      "constraints/awg_top_b0.func.sdc"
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
