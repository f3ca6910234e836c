kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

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
name = "PCLK"
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_save_rate_pct"
min = 95

[[goal]]
figure = "die_area_um2"
max = 7392000
