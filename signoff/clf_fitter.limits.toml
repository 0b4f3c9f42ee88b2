kind = "block"
kit = "ihp-sg13g2"
cells = 54000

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
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# OUTLINE
# 1,431.84 x 1,375.92 um at 62% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 1971000
