{
  "top": "read_until_filter",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/pe.v",
    "rtl/cluster_loader.v",
    "rtl/pe_cluster.v",
    "rtl/event_capture.v",
    "rtl/slot_table.v",
    "rtl/normalizer.v",
    "rtl/event_store.v",
    "rtl/capture_side.v",
    "rtl/tile_control.v",
    "rtl/decision.v",
    "rtl/result_queue.v",
    "rtl/control.v",
    "rtl/config_port.v",
    "rtl/raw_pass.v",
    "rtl/read_until_filter.v",
    "macro/readout_macro.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "read_until_filter_tb",
    "files": [
      "tb/readout_stimulus_pkg.sv",
      "tb/read_until_filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=case +case=short_reference +exact_slot",
      "+test=case +case=tile_levels +exact_slot",
      "+test=eject_flat +exact_slot",
      "+test=case +case=restart +exact_slot",
      "+test=core_reset,port_core_reset",
      "+test=cfg_reset,port_cfg_reset",
      "+test=ref_write_busy",
      "+test=read_restart",
      "+test=timeout",
      "+test=raw,flat_seen",
      "+test=queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ruf_model.py",
  "macros": [
    "pe_cluster",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "readout_macro"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/read_until_filter.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
