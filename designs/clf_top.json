{
  "top": "clf_top",
  "files": [
    "rtl/clf_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_bridge_core.sv",
    "rtl/apb_bridge_pclk.sv",
    "rtl/classifier.sv",
    "rtl/classifier_pair.sv",
    "rtl/classifier_window.sv",
    "rtl/clf_fitter.sv",
    "rtl/clf_top.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_buffer.sv",
    "rtl/csr.sv",
    "rtl/fit_ctrl.sv",
    "rtl/fit_ctrl_divider.sv",
    "rtl/fit_fetch.sv",
    "rtl/fit_fetch_table.sv",
    "rtl/labeler.sv",
    "rtl/labeler_close.sv",
    "rtl/labeler_labels.sv",
    "rtl/labeler_loop.sv",
    "rtl/labeler_record.sv",
    "rtl/link_rx.sv",
    "rtl/link_rx_fifo.sv",
    "rtl/link_stage.sv",
    "rtl/mac_array.sv",
    "rtl/mac_column.sv",
    "rtl/merger.sv",
    "rtl/merger_skid.sv",
    "rtl/reset_sync.sv",
    "rtl/result_tx.sv",
    "rtl/solver.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stripe_buffer.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "clf_tb",
    "files": [
      "tb/clf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=limits",
      "+test=overrun",
      "+test=clearing",
      "+test=frame_ends",
      "+test=pause_lost",
      "+test=cut_identity",
      "+test=stall_wrap",
      "+test=close_frames",
      "+test=frame_rows"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/clf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "clf_fitter"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/clf_top/config.mk",
    "sdc": [
      "constraints/clf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OpenCL-Based Efficient HLS Implementation of Iterative Graph Algorithms on FPGA"
    ]
  }
}
