kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # a ceiling: twice the estimate of 18,000 cells, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 8.037
uncertainty_ns = [0.05, 0.242]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_sustained_bits_per_cycle"
min = 10.0

# the outline at 56% utilization of the routed standard-cell area, with 2.5% for the row and strap grids and for the spread of routed area between runs
[[goal]]
figure = "die_area_um2"
max = 1010000
