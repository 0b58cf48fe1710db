{
  "top": "cdm_top",
  "files": [
    "build/eco/tree/rtl/common/cdm_twiddle_pkg.sv",
    "build/eco/tree/rtl/common/cdm_[a-s]*.sv",
    "build/eco/tree/rtl/lane/*.sv",
    "build/eco/tree/rtl/cancel/*.sv",
    "build/eco/tree/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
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
      "build/eco/tree/tb/cdm_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=targets_k",
      "+test=zero",
      "+test=ties",
      "+test=saturation",
      "+test=backpressure",
      "+test=stalls_framing",
      "+test=config",
      "+test=resets",
      "+test=gain"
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
    },
    {
      "name": "cdm_lane"
    },
    {
      "name": "cdm_cancel"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdm_top/config.mk",
    "sdc": [
      "constraints/cdm_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ]
}
