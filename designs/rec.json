{
  "top": "rec",
  "files": [
    "rtl/common/ecc_pkg.sv",
    "rtl/common/ecc_encode.sv",
    "rtl/common/ecc_decode.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/rec/*.sv"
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
  "bench": {
    "top": "darter_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/slc/*.sv",
      "rtl/top/*.sv",
      "rtl/darter.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_rec",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "flow/rec/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ]
}
