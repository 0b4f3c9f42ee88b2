-Irtl
rtl/clf_pkg.sv
rtl/clock_gate.sv
rtl/classifier_pair.sv
rtl/classifier_window.sv
rtl/classifier.sv
tb/unit/classifier_tb.sv
