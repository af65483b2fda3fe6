include = "signoff/drd_top.limits.toml"
design = "designs/drd_top.json"
patience = 4

[files]
synth = "build/drd_top/synth/drd_top.v"
def = "build/drd_top/final.def"
gds = "build/drd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drd_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "drd_port"
lef = "build/drd_port/abstract/drd_port.lef"
gds = "build/drd_port/final.gds"
lib = { slow = "build/drd_port/abstract/drd_port_slow.lib", fast = "build/drd_port/abstract/drd_port_fast.lib", typical = "build/drd_port/abstract/drd_port_typ.lib" }
report = "build/signoff/drd_port/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ports beyond the specification's budgets
[[timing.port]]
name = "lclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "tclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "lrst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20
