{
  "top": "cdm_cancel",
  "files": [
    "rtl/common/cdm_twiddle_pkg.sv",
    "rtl/common/cdm_[a-s]*.sv",
    "rtl/cancel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cdm_tb",
    "files": [
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/cdm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_cancel",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdm_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/macros/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "tb/macros/fakeregfile_32x46.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdm_cancel/config.mk",
    "sdc": [
      "constraints/cdm_cancel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
