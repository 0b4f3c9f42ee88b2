{
  "top": "clf_fitter",
  "files": [
    "rtl/clf_pkg.sv",
    "rtl/clf_fitter.sv",
    "rtl/cluster_buffer.sv",
    "rtl/fit_ctrl.sv",
    "rtl/fit_ctrl_divider.sv",
    "rtl/fit_fetch.sv",
    "rtl/fit_fetch_table.sv",
    "rtl/link_rx.sv",
    "rtl/link_rx_fifo.sv",
    "rtl/mac_array.sv",
    "rtl/mac_column.sv",
    "rtl/result_tx.sv",
    "rtl/solver.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "clf_tb",
    "files": [
      "rtl/apb_bridge.sv",
      "rtl/apb_bridge_core.sv",
      "rtl/apb_bridge_pclk.sv",
      "rtl/classifier.sv",
      "rtl/classifier_pair.sv",
      "rtl/classifier_window.sv",
      "rtl/clf_top.sv",
      "rtl/clock_gate.sv",
      "rtl/csr.sv",
      "rtl/labeler.sv",
      "rtl/labeler_close.sv",
      "rtl/labeler_labels.sv",
      "rtl/labeler_loop.sv",
      "rtl/labeler_record.sv",
      "rtl/link_stage.sv",
      "rtl/merger.sv",
      "rtl/merger_skid.sv",
      "rtl/sram_2p_256x32.sv",
      "rtl/stripe_buffer.sv",
      "rtl/sync_2ff.sv",
      "tb/clf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 34,
    "instance": "dut.u_fitter0",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=limits",
      "+test=overrun"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/clf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/clf_fitter/config.mk",
    "sdc": [
      "constraints/clf_fitter.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "OpenCL-Based Efficient HLS Implementation of Iterative Graph Algorithms on FPGA"
    ]
  }
}
