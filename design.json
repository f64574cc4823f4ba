{
  "top": "sumbawa_rect",
  "files": [
    "rtl/sumbawa_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/multiplier.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/pass_through.sv",
    "rtl/apb_regs.sv",
    "rtl/settings_sync.sv",
    "rtl/frame_timer.sv",
    "rtl/line_writer.sv",
    "rtl/line_buffer.sv",
    "rtl/coord_gen.sv",
    "rtl/reciprocal.sv",
    "rtl/distortion.sv",
    "rtl/bank_fetch.sv",
    "rtl/bilinear.sv",
    "rtl/rect_out.sv",
    "rtl/feature_store.sv",
    "rtl/ekf_seed_table.sv",
    "rtl/ekf.sv",
    "rtl/homography_build.sv",
    "rtl/sumbawa_rect.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sumbawa_rect_tb",
    "files": [
      "tb/sumbawa_tb_pkg.sv",
      "tb/isp_source.sv",
      "tb/rect_monitor.sv",
      "tb/gate_checker.sv",
      "tb/sumbawa_rect_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +snapshot_reset",
      "+test=reset_apb_counters",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=stream_errors +frame_count",
      "+test=records +pair_window",
      "+test=late_last +pass_end",
      "+test=commit_only +shadow_hold=1",
      "+test=skew",
      "+test=commit_presetn_status",
      "+test=commit_reset +commit_rounds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sumbawa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
