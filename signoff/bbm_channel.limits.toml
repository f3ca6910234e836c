kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "CLK_CORE"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "CLK_FL"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "die_area_um2"
max = 1020000
