kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 1.0
max_delay_ns = 8.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# PORT BUDGETS
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# THROUGHPUT
[[goal]]
figure = "bench_fit_interval_cycles"
max = 250

# OUTLINE
# The L at 62% starting utilization in the partitions: bounding box
# 4,416.00 x 3,243.24 um, notch included.
[[goal]]
figure = "die_area_um2"
max = 14330000
