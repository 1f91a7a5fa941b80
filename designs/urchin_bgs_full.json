{
  "top": "urchin_bgs",
  "files": [
    "build/rtl_full/common/bgs_pkg.sv",
    "build/rtl_full/common/clock_gate.sv",
    "build/rtl_full/common/sync_2ff.sv",
    "build/rtl_full/tile/*.sv",
    "build/rtl_full/unit/*.sv",
    "build/rtl_full/top/*.sv"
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
      "+test=workload +rev=full",
      "+test=defaults +rev=full",
      "+test=rows +rev=full",
      "+test=edges +rev=full",
      "+test=credits +seed=1 +rev=full",
      "+test=refill +seed=2 +rev=full",
      "+test=saturate +rev=full",
      "+test=geometry +seed=3 +rev=full",
      "+test=dither +rev=full",
      "+test=bus +seed=4 +rev=full",
      "+test=resets +seed=5 +rev=full",
      "+test=core_reset +seed=6 +rev=full"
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
  }
}
