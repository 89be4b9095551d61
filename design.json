{
  "top": "smp",
  "files": [
    "rtl/smp_clock_gate.v",
    "rtl/smp_sram_256x64.v",
    "rtl/smp_reset_sync.v",
    "rtl/smp_log2_table.v",
    "rtl/smp_ingress.v",
    "rtl/smp_config.v",
    "rtl/smp_overrange.v",
    "rtl/smp_loader.v",
    "rtl/smp_sequencer.v",
    "rtl/smp_bank_port.v",
    "rtl/smp_xbar_read.v",
    "rtl/smp_xbar_write.v",
    "rtl/smp_twiddle.v",
    "rtl/smp_lane.v",
    "rtl/smp_power.v",
    "rtl/smp_engine.v",
    "rtl/smp_metrics.v",
    "rtl/smp_egress.v",
    "rtl/smp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "smp_tb",
    "files": [
      "tb/smp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=sizes",
      "+test=commands",
      "+test=backpressure +seed=1",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2",
      "+test=extremes",
      "+test=commands +stall +seed=2",
      "+test=resets +stall +seed=3",
      "+test=twiddle_rewrite"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/smp_func.sdc"
    ]
  },
  "goal": {
    "figure": "record_cycles_over_bound",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
