{
  "top": "lea_tile",
  "files": [
    "build/lp/src/rtl/common/lea_clock_gate.sv",
    "build/lp/src/rtl/tile/lea_tile_pkg.sv",
    "build/lp/src/rtl/tile/lea_tile_decode.sv",
    "build/lp/src/rtl/tile/lea_regfile.sv",
    "build/lp/src/rtl/tile/lea_lane.sv",
    "build/lp/src/rtl/tile/lea_resolve.sv",
    "build/lp/src/rtl/tile/lea_tile_export.sv",
    "build/lp/src/rtl/tile/lea_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lea_tile_tb",
    "files": [
      "build/lp/src/model/lea_ref_pkg.sv",
      "build/lp/src/tb/tile/lea_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=opcodes",
      "+test=merge",
      "+test=reuse",
      "+test=latency",
      "+test=first_write",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/lea_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lea_tile_lp.func.sdc"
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
