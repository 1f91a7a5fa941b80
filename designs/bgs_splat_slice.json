{
  "top": "bgs_splat_slice",
  "files": [
    "rtl/common/bgs_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/unit/*.sv"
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
      "rtl/tile/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_splat_slice",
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
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bgs_splat_slice.tcl",
    "sdc": [
      "constraints/bgs_splat_slice.sdc",
      "constraints/bgs_splat_slice_scan.sdc"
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
