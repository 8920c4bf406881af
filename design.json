{
  "top": "mokolo_scl",
  "files": [
    "rtl/scl_pkg.sv",
    "rtl/scl_[!p]*.sv",
    "rtl/scl_p[!k]*.sv",
    "rtl/mokolo_scl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7353,
      "target_ns": 0.7353
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mokolo_scl_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=powerup",
      "+test=extreme",
      "+test=ratios +seed=3",
      "+test=backtoback +seed=4",
      "+test=axi_stall +seed=5",
      "+test=forwarding +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=workload",
      "+test=wide",
      "+test=ring_full +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scl_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mokolo_scl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
