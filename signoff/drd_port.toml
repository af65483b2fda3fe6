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
