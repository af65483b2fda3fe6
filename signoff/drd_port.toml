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
# band, at mid-height and over the north band
[power]
sources.VDD = [
  ["TopMetal1", 20.00, 21.10], ["TopMetal1", 88.88, 21.10], ["TopMetal1", 157.76, 21.10], ["TopMetal1", 226.64, 21.10], ["TopMetal1", 295.52, 21.10], ["TopMetal1", 364.40, 21.10], ["TopMetal1", 433.28, 21.10], ["TopMetal1", 502.16, 21.10], ["TopMetal1", 571.04, 21.10], ["TopMetal1", 639.92, 21.10], ["TopMetal1", 708.80, 21.10], ["TopMetal1", 777.68, 21.10],
  ["TopMetal1", 20.00, 544.48], ["TopMetal1", 88.88, 544.48], ["TopMetal1", 157.76, 544.48], ["TopMetal1", 226.64, 544.48], ["TopMetal1", 295.52, 544.48], ["TopMetal1", 364.40, 544.48], ["TopMetal1", 433.28, 544.48], ["TopMetal1", 502.16, 544.48], ["TopMetal1", 571.04, 544.48], ["TopMetal1", 639.92, 544.48], ["TopMetal1", 708.80, 544.48], ["TopMetal1", 777.68, 544.48],
  ["TopMetal1", 20.00, 1064.86], ["TopMetal1", 88.88, 1064.86], ["TopMetal1", 157.76, 1064.86], ["TopMetal1", 226.64, 1064.86], ["TopMetal1", 295.52, 1064.86], ["TopMetal1", 364.40, 1064.86], ["TopMetal1", 433.28, 1064.86], ["TopMetal1", 502.16, 1064.86], ["TopMetal1", 571.04, 1064.86], ["TopMetal1", 639.92, 1064.86], ["TopMetal1", 708.80, 1064.86], ["TopMetal1", 777.68, 1064.86],
]
sources.VSS = [
  ["TopMetal1", 54.44, 21.10], ["TopMetal1", 123.32, 21.10], ["TopMetal1", 192.20, 21.10], ["TopMetal1", 261.08, 21.10], ["TopMetal1", 329.96, 21.10], ["TopMetal1", 398.84, 21.10], ["TopMetal1", 467.72, 21.10], ["TopMetal1", 536.60, 21.10], ["TopMetal1", 605.48, 21.10], ["TopMetal1", 674.36, 21.10], ["TopMetal1", 743.24, 21.10],
  ["TopMetal1", 54.44, 544.48], ["TopMetal1", 123.32, 544.48], ["TopMetal1", 192.20, 544.48], ["TopMetal1", 261.08, 544.48], ["TopMetal1", 329.96, 544.48], ["TopMetal1", 398.84, 544.48], ["TopMetal1", 467.72, 544.48], ["TopMetal1", 536.60, 544.48], ["TopMetal1", 605.48, 544.48], ["TopMetal1", 674.36, 544.48], ["TopMetal1", 743.24, 544.48],
  ["TopMetal1", 54.44, 1064.86], ["TopMetal1", 123.32, 1064.86], ["TopMetal1", 192.20, 1064.86], ["TopMetal1", 261.08, 1064.86], ["TopMetal1", 329.96, 1064.86], ["TopMetal1", 398.84, 1064.86], ["TopMetal1", 467.72, 1064.86], ["TopMetal1", 536.60, 1064.86], ["TopMetal1", 605.48, 1064.86], ["TopMetal1", 674.36, 1064.86], ["TopMetal1", 743.24, 1064.86],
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

# Synthesis splits the correlator's sum arrays into per-bit registers under
# new names and re-encodes a few list and queue fields that are only read
# when valid. The equivalence checker proves the routed netlist equal to the
# RTL with registers free (tools/logs), so these rest on the random runs here.
[[retimed]]
registers = ["u_correlator.*", "u_list.*", "u_fine_queue.*", "u_fine_timing.*"]
reason = "synthesis renames the correlator's arrays and re-encodes fields read only when valid; the routed netlist is proved equal to the RTL with registers free"
