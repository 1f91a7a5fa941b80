{
  "top": "bgs_tile",
  "files": [
    "build/rtl_round/common/bgs_pkg.sv",
    "build/rtl_round/common/clock_gate.sv",
    "build/rtl_round/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "urchin_bgs_tb",
    "files": [
      "build/rtl_round/common/sync_2ff.sv",
      "build/rtl_round/unit/*.sv",
      "build/rtl_round/top/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_tile0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rev=round",
      "+test=defaults +rev=round",
      "+test=rows +rev=round",
      "+test=edges +rev=round",
      "+test=credits +seed=1 +rev=round",
      "+test=refill +seed=2 +rev=round",
      "+test=saturate +rev=round",
      "+test=geometry +seed=3 +rev=round",
      "+test=dither +rev=round",
      "+test=bus +seed=4 +rev=round",
      "+test=resets +seed=5 +rev=round",
      "+test=core_reset +seed=6 +rev=round"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bgs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bgs_tile.tcl",
    "sdc": [
      "constraints/bgs_tile.sdc",
      "constraints/bgs_tile_scan.sdc"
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
