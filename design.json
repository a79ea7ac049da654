{
  "top": "farsund_det",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/det_sync.sv",
    "rtl/det_clock_gate.sv",
    "rtl/det_sram_64x256.sv",
    "rtl/det_rf_128x64.sv",
    "rtl/det_cmac.sv",
    "rtl/det_recur.sv",
    "rtl/det_tile.sv",
    "rtl/det_ring_node.sv",
    "rtl/det_skid_buffer.sv",
    "rtl/det_gram_store.sv",
    "rtl/det_iter_store.sv",
    "rtl/det_bcast.sv",
    "rtl/det_seq.sv",
    "rtl/det_mf_in.sv",
    "rtl/det_sym_out.sv",
    "rtl/det_loop_check.sv",
    "rtl/farsund_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "farsund_det_tb",
    "files": [
      "tb/det_ref_pkg.sv",
      "tb/det_core_agent.sv",
      "tb/det_ring_master.sv",
      "tb/farsund_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=lowrate",
      "+test=banks",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=ring",
      "+test=saturation",
      "+test=fetch_guard",
      "+test=table_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/farsund_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/farsund_det.mk",
    "sdc": [
      "constraints/farsund_det/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 24
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Radio-Frequency Detector Module (A3038DM) Firmware, Toplevel Unit"
    ]
  }
}