+define+FUNCTIONAL
rtl/clf_pkg.sv
rtl/sram_2p_512x32.sv
rtl/reset_sync.sv
rtl/link_rx_fifo.sv
rtl/link_rx.sv
rtl/cluster_buffer.sv
rtl/fit_fetch_table.sv
rtl/fit_fetch.sv
rtl/mac_column.sv
rtl/mac_array.sv
rtl/solver.sv
rtl/fit_ctrl_divider.sv
rtl/fit_ctrl.sv
rtl/result_tx.sv
rtl/clf_fitter.sv
tb/unit/fitter_tb.sv
