{
  "top": "slc",
  "files": [
    "rtl/common/ecc_pkg.sv",
    "rtl/common/ecc_encode.sv",
    "rtl/common/ecc_decode.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slc/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/macros/fakeram_256x128.sv",
      "rtl/rec/*.sv",
      "rtl/top/*.sv",
      "rtl/darter.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slc0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "flow/slc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
