-Irtl
rtl/clf_pkg.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/apb_bridge.sv
rtl/apb_bridge_pclk.sv
rtl/apb_bridge_core.sv
rtl/csr.sv
tb/unit/top_bridge_tb.sv
