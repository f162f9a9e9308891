{
  "top": "darter",
  "files": [
    "rtl/common/ecc_pkg.sv",
    "rtl/common/ecc_encode.sv",
    "rtl/common/ecc_decode.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slc/*.sv",
    "rtl/rec/*.sv",
    "rtl/top/*.sv",
    "rtl/darter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "darter_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=clear",
      "+test=slots",
      "+test=log",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=recover",
      "+test=scrub",
      "+test=window",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/darter_model.sv",
  "macros": [
    "slc",
    "rec",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/top.mk",
    "sdc": [
      "flow/darter/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_rate_ppm",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
