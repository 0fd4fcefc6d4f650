{
  "top": "apurimac",
  "files": [
    "rtl/ejs_pkg.sv",
    "rtl/apurimac.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/ejs_core.sv",
    "rtl/label_encoder.sv",
    "rtl/obj_accum.sv",
    "rtl/obj_decide.sv",
    "rtl/pix_rx.sv",
    "rtl/reg_file.sv",
    "rtl/reset_mux.sv",
    "rtl/ring_if.sv",
    "rtl/run_extract.sv",
    "rtl/run_labeler.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/valve_scan.sv",
    "rtl/win_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.998,
      "target_ns": 6.998
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "apurimac_tb",
    "files": [
      "tb/ejs_model.sv",
      "tb/ejs_scene.sv",
      "tb/apurimac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,envelope,close_worst",
      "+test=resets +seed=3",
      "+test=labels",
      "+test=queue,wrap",
      "+test=ring +seed=2",
      "+test=decide",
      "+test=shift",
      "+test=slivers",
      "+test=collide",
      "+test=backlog,map_room,late_line,late_tail,late_zigzag,late_exhaust +seed=4",
      "+test=stale,elapsed_wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ejs_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Integrating a Hardened Macro"
    ]
  }
}
