kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.600]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.500]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_event_cycles"
max = 11000

# frozen outline, bounding box of the L (2534.40 x 1806.84 um)
[[goal]]
figure = "die_area_um2"
min = 4575000
max = 4580000

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10
