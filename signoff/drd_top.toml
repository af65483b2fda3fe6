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

# the chip's TopMetal2 rail pairs cross the top's TopMetal1 straps in the
# margins and channels over the partitions' south bands, mid-height and
# north bands, and every strap in the middle of the north strip; the
# partitions' own straps are pins of their abstracts, fed in their own runs
[power]
sources.VDD = [
  ["TopMetal1", 18.04, 43.78], ["TopMetal1", 857.72, 43.78], ["TopMetal1", 1684.28, 43.78], ["TopMetal1", 2510.84, 43.78], ["TopMetal1", 3365.60, 43.78],
  ["TopMetal1", 18.04, 567.16], ["TopMetal1", 857.72, 567.16], ["TopMetal1", 1684.28, 567.16], ["TopMetal1", 2510.84, 567.16], ["TopMetal1", 3365.60, 567.16],
  ["TopMetal1", 18.04, 1087.54], ["TopMetal1", 857.72, 1087.54], ["TopMetal1", 1684.28, 1087.54], ["TopMetal1", 2510.84, 1087.54], ["TopMetal1", 3365.60, 1087.54],
  ["TopMetal1", 59.36, 1247.56], ["TopMetal1", 128.24, 1247.56], ["TopMetal1", 197.12, 1247.56], ["TopMetal1", 266.00, 1247.56], ["TopMetal1", 334.88, 1247.56], ["TopMetal1", 403.76, 1247.56],
  ["TopMetal1", 472.64, 1247.56], ["TopMetal1", 541.52, 1247.56], ["TopMetal1", 610.40, 1247.56], ["TopMetal1", 679.28, 1247.56], ["TopMetal1", 748.16, 1247.56], ["TopMetal1", 817.04, 1247.56],
  ["TopMetal1", 885.92, 1247.56], ["TopMetal1", 954.80, 1247.56], ["TopMetal1", 1023.68, 1247.56], ["TopMetal1", 1092.56, 1247.56], ["TopMetal1", 1161.44, 1247.56], ["TopMetal1", 1230.32, 1247.56],
  ["TopMetal1", 1299.20, 1247.56], ["TopMetal1", 1368.08, 1247.56], ["TopMetal1", 1436.96, 1247.56], ["TopMetal1", 1505.84, 1247.56], ["TopMetal1", 1574.72, 1247.56], ["TopMetal1", 1643.60, 1247.56],
  ["TopMetal1", 1712.48, 1247.56], ["TopMetal1", 1781.36, 1247.56], ["TopMetal1", 1850.24, 1247.56], ["TopMetal1", 1919.12, 1247.56], ["TopMetal1", 1988.00, 1247.56], ["TopMetal1", 2056.88, 1247.56],
  ["TopMetal1", 2125.76, 1247.56], ["TopMetal1", 2194.64, 1247.56], ["TopMetal1", 2263.52, 1247.56], ["TopMetal1", 2332.40, 1247.56], ["TopMetal1", 2401.28, 1247.56], ["TopMetal1", 2470.16, 1247.56],
  ["TopMetal1", 2539.04, 1247.56], ["TopMetal1", 2607.92, 1247.56], ["TopMetal1", 2676.80, 1247.56], ["TopMetal1", 2745.68, 1247.56], ["TopMetal1", 2814.56, 1247.56], ["TopMetal1", 2883.44, 1247.56],
  ["TopMetal1", 2952.32, 1247.56], ["TopMetal1", 3021.20, 1247.56], ["TopMetal1", 3090.08, 1247.56], ["TopMetal1", 3158.96, 1247.56], ["TopMetal1", 3227.84, 1247.56], ["TopMetal1", 3296.72, 1247.56],
  ["TopMetal1", 3365.60, 1247.56],
]
sources.VSS = [
  ["TopMetal1", 24.60, 43.78], ["TopMetal1", 851.48, 43.78], ["TopMetal1", 1678.04, 43.78], ["TopMetal1", 2504.60, 43.78], ["TopMetal1", 3331.16, 43.78],
  ["TopMetal1", 24.60, 567.16], ["TopMetal1", 851.48, 567.16], ["TopMetal1", 1678.04, 567.16], ["TopMetal1", 2504.60, 567.16], ["TopMetal1", 3331.16, 567.16],
  ["TopMetal1", 24.60, 1087.54], ["TopMetal1", 851.48, 1087.54], ["TopMetal1", 1678.04, 1087.54], ["TopMetal1", 2504.60, 1087.54], ["TopMetal1", 3331.16, 1087.54],
  ["TopMetal1", 93.80, 1247.56], ["TopMetal1", 162.68, 1247.56], ["TopMetal1", 231.56, 1247.56], ["TopMetal1", 300.44, 1247.56], ["TopMetal1", 369.32, 1247.56], ["TopMetal1", 438.20, 1247.56],
  ["TopMetal1", 507.08, 1247.56], ["TopMetal1", 575.96, 1247.56], ["TopMetal1", 644.84, 1247.56], ["TopMetal1", 713.72, 1247.56], ["TopMetal1", 782.60, 1247.56], ["TopMetal1", 851.48, 1247.56],
  ["TopMetal1", 920.36, 1247.56], ["TopMetal1", 989.24, 1247.56], ["TopMetal1", 1058.12, 1247.56], ["TopMetal1", 1127.00, 1247.56], ["TopMetal1", 1195.88, 1247.56], ["TopMetal1", 1264.76, 1247.56],
  ["TopMetal1", 1333.64, 1247.56], ["TopMetal1", 1402.52, 1247.56], ["TopMetal1", 1471.40, 1247.56], ["TopMetal1", 1540.28, 1247.56], ["TopMetal1", 1609.16, 1247.56], ["TopMetal1", 1678.04, 1247.56],
  ["TopMetal1", 1746.92, 1247.56], ["TopMetal1", 1815.80, 1247.56], ["TopMetal1", 1884.68, 1247.56], ["TopMetal1", 1953.56, 1247.56], ["TopMetal1", 2022.44, 1247.56], ["TopMetal1", 2091.32, 1247.56],
  ["TopMetal1", 2160.20, 1247.56], ["TopMetal1", 2229.08, 1247.56], ["TopMetal1", 2297.96, 1247.56], ["TopMetal1", 2366.84, 1247.56], ["TopMetal1", 2435.72, 1247.56], ["TopMetal1", 2504.60, 1247.56],
  ["TopMetal1", 2573.48, 1247.56], ["TopMetal1", 2642.36, 1247.56], ["TopMetal1", 2711.24, 1247.56], ["TopMetal1", 2780.12, 1247.56], ["TopMetal1", 2849.00, 1247.56], ["TopMetal1", 2917.88, 1247.56],
  ["TopMetal1", 2986.76, 1247.56], ["TopMetal1", 3055.64, 1247.56], ["TopMetal1", 3124.52, 1247.56], ["TopMetal1", 3193.40, 1247.56], ["TopMetal1", 3262.28, 1247.56], ["TopMetal1", 3331.16, 1247.56],
]

# AHB inputs that the register map has no use for: the slave decodes
# ahb_haddr[8:0], no register has a field above bit 19, NONSEQ and SEQ are
# taken alike, and bursts and protection are not used
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
  "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]",
  "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
  "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst[0]",
  "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]",
  "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
  "ahb_hwdata[31]",
]
reason = "the interface decodes ahb_haddr[8:0] only, no register holds a field above bit 19, ahb_htrans[0] only tells NONSEQ from SEQ, which are taken alike, and ahb_hburst and ahb_hprot are not used"

# bridge handshake levels, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q", "u_bridge_lclk.acknowledge_q"]
reason = "four-phase request and acknowledge levels between the HCLK slave and the LCLK register bank"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_lrst_sync.stage1", "u_lrst_sync.stage2"]
reason = "lrst_n is asserted asynchronously and released through the two-stage reset synchronizer on the ungated trunk"

[[crossing]]
scheme = "reset"
from = ["u_lrst_sync.stage2"]
reason = "the synchronized LCLK reset also clears the HCLK side's synchronizers of the acknowledge and of the LCLK reset view, so that a stale acknowledge cannot meet the next request"

# held values of the bridge, stable while the handshake that qualifies them is in flight
[[crossing]]
scheme = "qualified"
from = ["u_register_bank.read_data_q"]
to = ["u_ahb_slave.read_data_q"]
reason = "read data held by the LCLK side from before its acknowledge rises until the request falls; the HCLK side loads it only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_q", "u_ahb_slave.write_data_q", "u_ahb_slave.write_q"]
reason = "address, write data and direction held by the HCLK side from before its request rises until the acknowledge is seen; the LCLK side uses them only on its synchronized request"
