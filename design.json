{
  "top": "occlusion",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/head_fifo.sv",
    "rtl/shift_gain_step.sv",
    "rtl/reg_port.sv",
    "rtl/frame_queue.sv",
    "rtl/vec_ingest.sv",
    "rtl/band_buffer.sv",
    "rtl/issue_ctrl.sv",
    "rtl/vector_projector.sv",
    "rtl/cand_window.sv",
    "rtl/rank_select.sv",
    "rtl/proj_rank.sv",
    "rtl/tracker_loop.sv",
    "rtl/boundary_tracker.sv",
    "rtl/label_formatter.sv",
    "rtl/occlusion.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.42,
      "target_ns": 8.42
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occlusion_tb",
    "files": [
      "tb/occlusion_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=video",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=directed",
      "+test=regs",
      "+test=short",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=history",
      "+test=stalls +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/occlusion_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
