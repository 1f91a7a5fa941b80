{
  "top": "urchin_bgs",
  "files": [
    "rtl/common/bgs_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/*.sv",
    "rtl/unit/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "urchin_bgs_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=defaults",
      "+test=rows",
      "+test=edges",
      "+test=credits +seed=1",
      "+test=refill +seed=2",
      "+test=saturate",
      "+test=geometry +seed=3",
      "+test=dither",
      "+test=bus +seed=4",
      "+test=resets +seed=5",
      "+test=core_reset +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bgs_model.py",
  "macros": [
    "bgs_tile",
    "bgs_splat_slice",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/urchin_bgs.tcl",
    "sdc": [
      "constraints/urchin_bgs.sdc",
      "constraints/urchin_bgs_scan.sdc"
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
  "defines": [
    "BGS_LANES=2"
  ]
}
