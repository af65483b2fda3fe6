kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # a ceiling: twice the estimate of 12,000 cells, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 8.037
uncertainty_ns = [0.05, 0.242]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_sustained_bits_per_cycle"
min = 10.0

# the outline at 56% utilization of the routed standard-cell area, with 2.5% for the row and strap grids and for the spread of routed area between runs
[[goal]]
figure = "die_area_um2"
max = 5100000
