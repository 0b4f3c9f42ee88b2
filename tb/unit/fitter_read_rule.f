+define+FUNCTIONAL
rtl/sram_2p_512x32.sv
rtl/cluster_buffer.sv
rtl/fit_fetch_table.sv
tb/unit/fitter_read_rule_tb.sv
