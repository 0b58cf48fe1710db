{
  "top": "cdm_lane",
  "files": [
    "build/eco/tree/rtl/common/cdm_twiddle_pkg.sv",
    "build/eco/tree/rtl/common/cdm_[a-s]*.sv",
    "build/eco/tree/rtl/lane/*.sv"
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
      "build/eco/tree/rtl/cancel/*.sv",
      "build/eco/tree/rtl/top/*.sv",
      "build/eco/tree/tb/cdm_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "build/eco/tree/doc/specification.rst",
  "model": "build/eco/tree/model/cdm_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "build/eco/tree/tb/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/tree/tb/macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/eco/tree/tb/macros/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "build/eco/tree/tb/macros/fakeregfile_32x46.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdm_lane/config.mk",
    "sdc": [
      "constraints/cdm_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
