-Irtl
rtl/clf_pkg.sv
rtl/clock_gate.sv
rtl/merger.sv
rtl/merger_skid.sv
tb/unit/top_merger_tb.sv
