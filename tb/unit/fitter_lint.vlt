`verilator_config
lint_off -rule UNUSEDPARAM -file "*/clf_pkg.sv"
lint_off -rule PINCONNECTEMPTY
lint_off -file "*/sg13g2_sram/verilog/*"
