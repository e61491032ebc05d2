kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "ant_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "vis_*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 5485000
