{
  "top": "lea_cluster",
  "files": [
    "build/p512_eco/src/rtl/common/lea_sync.sv",
    "build/p512_eco/src/rtl/common/lea_reset_sync.sv",
    "build/p512_eco/src/rtl/common/lea_clock_gate.sv",
    "build/p512_eco/src/rtl/tile/lea_tile_pkg.sv",
    "build/p512_eco/src/rtl/tile/lea_tile_decode.sv",
    "build/p512_eco/src/rtl/tile/lea_regfile.sv",
    "build/p512_eco/src/rtl/tile/lea_lane.sv",
    "build/p512_eco/src/rtl/tile/lea_resolve.sv",
    "build/p512_eco/src/rtl/tile/lea_tile_export.sv",
    "build/p512_eco/src/rtl/tile/lea_tile.sv",
    "build/p512_eco/src/rtl/cluster/lea_imem.sv",
    "build/p512_eco/src/rtl/cluster/lea_vstore.sv",
    "build/p512_eco/src/rtl/cluster/lea_boundary.sv",
    "build/p512_eco/src/rtl/cluster/lea_xin_fifo.sv",
    "build/p512_eco/src/rtl/cluster/lea_xout_fifo.sv",
    "build/p512_eco/src/rtl/cluster/lea_issue.sv",
    "build/p512_eco/src/rtl/cluster/lea_step_words.sv",
    "build/p512_eco/src/rtl/cluster/lea_step_status.sv",
    "build/p512_eco/src/rtl/cluster/lea_vs_access.sv",
    "build/p512_eco/src/rtl/cluster/lea_sequencer.sv",
    "build/p512_eco/src/rtl/cluster/lea_regs.sv",
    "build/p512_eco/src/rtl/cluster/lea_mbist.sv",
    "build/p512_eco/src/rtl/cluster/lea_ahb_slave.sv",
    "build/p512_eco/src/rtl/cluster/lea_ahb_bridge.sv",
    "build/p512_eco/src/rtl/cluster/lea_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lea_cluster_tb",
    "files": [
      "build/p512_eco/src/model/lea_ref_pkg.sv",
      "build/p512_eco/src/model/lea_cluster_model.sv",
      "build/p512_eco/src/tb/cluster/lea_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=access",
      "+test=workload",
      "+test=stream",
      "+test=gaps",
      "+test=admission",
      "+test=sharing",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=regfile",
      "+test=break"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/p512_eco/src/model/lea_cluster_model.sv",
  "macros": [
    "lea_tile",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lea_cluster_p512.func.sdc"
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
