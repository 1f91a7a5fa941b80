{
  "top": "bgs_tile",
  "files": [
    "rtl/common/bgs_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/*.sv"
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
      "rtl/common/sync_2ff.sv",
      "rtl/unit/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_tile0",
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
