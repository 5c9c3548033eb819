{
  "top": "pe_cluster",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/pe.v",
    "rtl/cluster_loader.v",
    "rtl/pe_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pe_cluster_tb",
    "files": [
      "tb/pe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tiles",
      "+test=pass",
      "+test=extremes",
      "+test=ref_forward",
      "+test=reset",
      "+test=reset_sweep",
      "+test=probes",
      "+test=case +case=cluster_two_tiles",
      "+test=case +case=cluster_bubbles_pass",
      "+test=case +case=cluster_tile_levels",
      "+test=case +case=cluster_restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ruf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pe_cluster.sdc"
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
