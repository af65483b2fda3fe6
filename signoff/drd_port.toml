include = "signoff/drd_port.limits.toml"
design = "designs/drd_port.json"
patience = 3

[files]
synth = "build/drd_port/synth/drd_port.v"
def = "build/drd_port/final.def"
gds = "build/drd_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drd_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drd_port/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the report store of the top, which the bench around the partition holds
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets derived from the top's allocation (Ashore-DRD timing budgets)
[[timing.port]]
name = "lclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "sample*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clock_enable"
modes = ["func"]
input_ns = [0.0, 1.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "lrst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# the chip's TopMetal2 rail pairs cross the TopMetal1 straps over the south
# band, at mid-height and over the north band; the points are printed by
# scripts/feed_points.tcl from the routed partition
[power]
sources.VDD = [
  ["TopMetal1", 49.52, 21.10], ["TopMetal1", 111.84, 21.10], ["TopMetal1", 174.16, 21.10], ["TopMetal1", 236.48, 21.10], ["TopMetal1", 298.80, 21.10], ["TopMetal1", 361.12, 21.10], ["TopMetal1", 423.44, 21.10], ["TopMetal1", 485.76, 21.10], ["TopMetal1", 548.08, 21.10], ["TopMetal1", 610.40, 21.10], ["TopMetal1", 672.72, 21.10],
  ["TopMetal1", 49.52, 669.12], ["TopMetal1", 111.84, 669.12], ["TopMetal1", 174.16, 669.12], ["TopMetal1", 236.48, 669.12], ["TopMetal1", 298.80, 669.12], ["TopMetal1", 361.12, 669.12], ["TopMetal1", 423.44, 669.12], ["TopMetal1", 485.76, 669.12], ["TopMetal1", 548.08, 669.12], ["TopMetal1", 610.40, 669.12], ["TopMetal1", 672.72, 669.12],
  ["TopMetal1", 49.52, 1314.14], ["TopMetal1", 111.84, 1314.14], ["TopMetal1", 174.16, 1314.14], ["TopMetal1", 236.48, 1314.14], ["TopMetal1", 298.80, 1314.14], ["TopMetal1", 361.12, 1314.14], ["TopMetal1", 423.44, 1314.14], ["TopMetal1", 485.76, 1314.14], ["TopMetal1", 548.08, 1314.14], ["TopMetal1", 610.40, 1314.14], ["TopMetal1", 672.72, 1314.14],
]
sources.VSS = [
  ["TopMetal1", 80.68, 21.10], ["TopMetal1", 143.00, 21.10], ["TopMetal1", 205.32, 21.10], ["TopMetal1", 267.64, 21.10], ["TopMetal1", 329.96, 21.10], ["TopMetal1", 392.28, 21.10], ["TopMetal1", 454.60, 21.10], ["TopMetal1", 516.92, 21.10], ["TopMetal1", 579.24, 21.10], ["TopMetal1", 641.56, 21.10], ["TopMetal1", 703.88, 21.10],
  ["TopMetal1", 80.68, 669.12], ["TopMetal1", 143.00, 669.12], ["TopMetal1", 205.32, 669.12], ["TopMetal1", 267.64, 669.12], ["TopMetal1", 329.96, 669.12], ["TopMetal1", 392.28, 669.12], ["TopMetal1", 454.60, 669.12], ["TopMetal1", 516.92, 669.12], ["TopMetal1", 579.24, 669.12], ["TopMetal1", 641.56, 669.12], ["TopMetal1", 703.88, 669.12],
  ["TopMetal1", 80.68, 1314.14], ["TopMetal1", 143.00, 1314.14], ["TopMetal1", 205.32, 1314.14], ["TopMetal1", 267.64, 1314.14], ["TopMetal1", 329.96, 1314.14], ["TopMetal1", 392.28, 1314.14], ["TopMetal1", 454.60, 1314.14], ["TopMetal1", 516.92, 1314.14], ["TopMetal1", 579.24, 1314.14], ["TopMetal1", 641.56, 1314.14], ["TopMetal1", 703.88, 1314.14],
]

# test_mode has no use inside the partition: its reset comes from the top's
# synchronizer, which test mode bypasses there, and the regional gate's test
# enable is scan_en
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the test port of its boundary, but its only test-mode function, the reset bypass, sits in the top"

[[crossing]]
scheme = "other"
from = ["lrst_n"]
reason = "lrst_n is the top's synchronized LCLK reset, asserted asynchronously and released while window control holds clock_enable low, so no edge of the partition's gated clock meets the release"

# release 4.0's goals (specification, section "Area"): the routed cells at
# most 57.0% of the partition's free core of run area-1, setup at the slow
# corner at 5% of the LCLK period or more, and power and energy with the
# workload within 1% of release 3.0's (run signoff-14) over a run no longer
[[goal]]
figure = "cell_area_um2"
max = 374715

[[goal]]
figure = "setup_slack_ns"
min = 0.402

[[goal]]
figure = "power_mw"
max = 15.89

[[goal]]
figure = "workload_energy_nj"
max = 1192.81

[[goal]]
figure = "workload_ns"
max = 75065
