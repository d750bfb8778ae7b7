{
  "top": "foehn_dec",
  "files": [
    "rtl/foehn_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foehn_tb",
    "files": [
      "tb/foehn_model.sv",
      "tb/foehn_workload.sv",
      "tb/foehn_score_source.sv",
      "tb/foehn_arc_memory.sv",
      "tb/foehn_bp_memory.sv",
      "tb/foehn_ring_check.sv",
      "tb/foehn_monitor.sv",
      "tb/foehn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=epsilon",
      "+test=config",
      "+test=collisions",
      "+test=records",
      "+test=pressure",
      "+test=long",
      "+test=closure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/foehn_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/foehn_dec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_relax_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}