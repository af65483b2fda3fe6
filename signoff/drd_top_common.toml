patience = 4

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

# the top's scan segments drive the partitions' scan inputs, which the
# partitions read only in shift
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the top's LCLK flops are stitched in front of the partitions' chains, so each partition's scan inputs are driven by a top flop, and with scan_en at 0 the partition does not read them"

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
# partitions' own straps are pins of their abstracts, fed in their own runs;
# the points are printed by scripts/feed_points.tcl from the routed top
[power]
sources.VDD = [
  ["TopMetal1", 26.56, 43.78], ["TopMetal1", 774.40, 43.78], ["TopMetal1", 1522.24, 43.78], ["TopMetal1", 2270.08, 43.78], ["TopMetal1", 3017.92, 43.78],
  ["TopMetal1", 26.56, 691.80], ["TopMetal1", 774.40, 691.80], ["TopMetal1", 1522.24, 691.80], ["TopMetal1", 2270.08, 691.80], ["TopMetal1", 3017.92, 691.80],
  ["TopMetal1", 26.56, 1336.82], ["TopMetal1", 774.40, 1336.82], ["TopMetal1", 1522.24, 1336.82], ["TopMetal1", 2270.08, 1336.82], ["TopMetal1", 3017.92, 1336.82],
  ["TopMetal1", 26.56, 1491.27], ["TopMetal1", 88.88, 1491.27], ["TopMetal1", 151.20, 1491.27], ["TopMetal1", 213.52, 1491.27], ["TopMetal1", 275.84, 1491.27], ["TopMetal1", 338.16, 1491.27],
  ["TopMetal1", 400.48, 1491.27], ["TopMetal1", 462.80, 1491.27], ["TopMetal1", 525.12, 1491.27], ["TopMetal1", 587.44, 1491.27], ["TopMetal1", 649.76, 1491.27], ["TopMetal1", 712.08, 1491.27],
  ["TopMetal1", 774.40, 1491.27], ["TopMetal1", 836.72, 1491.27], ["TopMetal1", 899.04, 1491.27], ["TopMetal1", 961.36, 1491.27], ["TopMetal1", 1023.68, 1491.27], ["TopMetal1", 1086.00, 1491.27],
  ["TopMetal1", 1148.32, 1491.27], ["TopMetal1", 1210.64, 1491.27], ["TopMetal1", 1272.96, 1491.27], ["TopMetal1", 1335.28, 1491.27], ["TopMetal1", 1397.60, 1491.27], ["TopMetal1", 1459.92, 1491.27],
  ["TopMetal1", 1522.24, 1491.27], ["TopMetal1", 1584.56, 1491.27], ["TopMetal1", 1646.88, 1491.27], ["TopMetal1", 1709.20, 1491.27], ["TopMetal1", 1771.52, 1491.27], ["TopMetal1", 1833.84, 1491.27],
  ["TopMetal1", 1896.16, 1491.27], ["TopMetal1", 1958.48, 1491.27], ["TopMetal1", 2020.80, 1491.27], ["TopMetal1", 2083.12, 1491.27], ["TopMetal1", 2145.44, 1491.27], ["TopMetal1", 2207.76, 1491.27],
  ["TopMetal1", 2270.08, 1491.27], ["TopMetal1", 2332.40, 1491.27], ["TopMetal1", 2394.72, 1491.27], ["TopMetal1", 2457.04, 1491.27], ["TopMetal1", 2519.36, 1491.27], ["TopMetal1", 2581.68, 1491.27],
  ["TopMetal1", 2644.00, 1491.27], ["TopMetal1", 2706.32, 1491.27], ["TopMetal1", 2768.64, 1491.27], ["TopMetal1", 2830.96, 1491.27], ["TopMetal1", 2893.28, 1491.27], ["TopMetal1", 2955.60, 1491.27],
  ["TopMetal1", 3017.92, 1491.27],
]
sources.VSS = [
  ["TopMetal1", 18.04, 43.78], ["TopMetal1", 782.28, 43.78], ["TopMetal1", 1530.12, 43.78], ["TopMetal1", 2277.96, 43.78], ["TopMetal1", 3049.08, 43.78],
  ["TopMetal1", 18.04, 691.80], ["TopMetal1", 782.28, 691.80], ["TopMetal1", 1530.12, 691.80], ["TopMetal1", 2277.96, 691.80], ["TopMetal1", 3049.08, 691.80],
  ["TopMetal1", 18.04, 1336.82], ["TopMetal1", 782.28, 1336.82], ["TopMetal1", 1530.12, 1336.82], ["TopMetal1", 2277.96, 1336.82], ["TopMetal1", 3049.08, 1336.82],
  ["TopMetal1", 57.72, 1491.27], ["TopMetal1", 120.04, 1491.27], ["TopMetal1", 182.36, 1491.27], ["TopMetal1", 244.68, 1491.27], ["TopMetal1", 307.00, 1491.27], ["TopMetal1", 369.32, 1491.27],
  ["TopMetal1", 431.64, 1491.27], ["TopMetal1", 493.96, 1491.27], ["TopMetal1", 556.28, 1491.27], ["TopMetal1", 618.60, 1491.27], ["TopMetal1", 680.92, 1491.27], ["TopMetal1", 743.24, 1491.27],
  ["TopMetal1", 805.56, 1491.27], ["TopMetal1", 867.88, 1491.27], ["TopMetal1", 930.20, 1491.27], ["TopMetal1", 992.52, 1491.27], ["TopMetal1", 1054.84, 1491.27], ["TopMetal1", 1117.16, 1491.27],
  ["TopMetal1", 1179.48, 1491.27], ["TopMetal1", 1241.80, 1491.27], ["TopMetal1", 1304.12, 1491.27], ["TopMetal1", 1366.44, 1491.27], ["TopMetal1", 1428.76, 1491.27], ["TopMetal1", 1491.08, 1491.27],
  ["TopMetal1", 1553.40, 1491.27], ["TopMetal1", 1615.72, 1491.27], ["TopMetal1", 1678.04, 1491.27], ["TopMetal1", 1740.36, 1491.27], ["TopMetal1", 1802.68, 1491.27], ["TopMetal1", 1865.00, 1491.27],
  ["TopMetal1", 1927.32, 1491.27], ["TopMetal1", 1989.64, 1491.27], ["TopMetal1", 2051.96, 1491.27], ["TopMetal1", 2114.28, 1491.27], ["TopMetal1", 2176.60, 1491.27], ["TopMetal1", 2238.92, 1491.27],
  ["TopMetal1", 2301.24, 1491.27], ["TopMetal1", 2363.56, 1491.27], ["TopMetal1", 2425.88, 1491.27], ["TopMetal1", 2488.20, 1491.27], ["TopMetal1", 2550.52, 1491.27], ["TopMetal1", 2612.84, 1491.27],
  ["TopMetal1", 2675.16, 1491.27], ["TopMetal1", 2737.48, 1491.27], ["TopMetal1", 2799.80, 1491.27], ["TopMetal1", 2862.12, 1491.27], ["TopMetal1", 2924.44, 1491.27], ["TopMetal1", 2986.76, 1491.27],
  ["TopMetal1", 3049.08, 1491.27],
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
to = ["u_ahb_slave.u_lclk_sync.stage1"]
stages = 3
reason = "the synchronized LCLK reset clears only the first stage of the HCLK slave's view of the LCLK reset state; two stages on HCLK alone follow it, so the transfer sequence sees the reset on an HCLK edge"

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
