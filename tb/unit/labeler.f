-Irtl
rtl/clf_pkg.sv
rtl/clock_gate.sv
rtl/sram_2p_256x32.sv
rtl/labeler_loop.sv
rtl/labeler_labels.sv
rtl/labeler_record.sv
rtl/labeler_close.sv
rtl/labeler.sv
rtl/stripe_buffer.sv
tb/unit/labeler_tb.sv
