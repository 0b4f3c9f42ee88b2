`verilator_config
// Shared package: each unit uses only part of it.
lint_off -rule UNUSEDPARAM -file "*/clf_pkg.sv"
// The stripe buffer leaves the write port's read data open.
lint_off -rule PINCONNECTEMPTY -file "*/stripe_buffer.sv"
// rst_n also appears in the assertions' disable iff, which Verilator counts as a synchronous use.
lint_off -rule SYNCASYNCNET -file "*/labeler*.sv"
lint_off -file "*/sg13g2_sram/verilog/*"
