export DESIGN_NAME = drd_top
export DESIGN_NICKNAME = drd_top
export PLATFORM = ihp-sg13g2

LEVEL_BUILD = $(PROJECT_ROOT)/build/drd_top
PARTITION = $(PROJECT_ROOT)/build/drd_port/abstract
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STORE = RM_IHPSG13_1P_256x64_c2_bm_bist

export WORK_HOME = $(LEVEL_BUILD)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/drd_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints/drd_top
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
# the patch inputs' bounds, sourced again after the scan swap
export PATCH_SDC = $(CONSTRAINTS_DIR)/patch.sdc

# report SRAMs, the partition's views and corners
export ADDITIONAL_LEFS = $(SRAM)/lef/$(STORE).lef $(PARTITION)/drd_port.lef
export ADDITIONAL_GDS = $(SRAM)/gds/$(STORE).gds $(PROJECT_ROOT)/build/drd_port/final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM)/lib/$(STORE)_slow_1p08V_125C.lib $(PARTITION)/drd_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)/lib/$(STORE)_fast_1p32V_m55C.lib $(PARTITION)/drd_port_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM)/lib/$(STORE)_typ_1p20V_25C.lib $(PARTITION)/drd_port_typ.lib
export CORNERS = slow fast

# floorplan
include $(LEVEL_BUILD)/outline.mk
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows_top.tcl

# power grid; 88.88 um is the partition's 49.52 um strap phase seen from here
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export STRAP_PHASE = 88.88
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_join.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = lclk 16 1 hclk 17 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
# the pins of releases 1.0 and 1.1, which a chip floorplan holds
export KEEP_PINS = $(PROJECT_ROOT)/flow/drd_top/pins.txt
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
# after global placement: the south ports' buffers, then ties shared by up
# to eight SRAM pins that function never reads (the BIST buses), scan_en as
# a tree of fanout 8 across the strip, and the spares (specification,
# sections "Area" and "Spare cells")
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export TIE_SHARE = 8
export TIE_SHARE_MACROS = u_report_store.u_high_sram.u_macro u_report_store.u_low_sram.u_macro
export TIE_SHARE_PINS = A_BIST_DIN* A_BIST_BM* A_BIST_ADDR*
export WIDE_TREE_NETS = scan_en
# the report store's read registers beside their SRAMs (sram_registers.tcl)
export SRAM_REGISTERS = u_report_store.low_pin_q u_report_store.u_low_sram.u_macro u_report_store.high_pin_q u_report_store.u_high_sram.u_macro
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# slow edges are kept near 1.0 ns: 20% off the flow constraints' 1.2 ns
export SLEW_MARGIN = 20
# sign-off reads the wires' capacitance 12% higher than the flow
export CAP_MARGIN = 15
export TNS_END_PERCENT = 100

# spare-cell clusters (specification, section "Spare cells"), in the north
# strip alone: control clusters at each window control, the register bank,
# the report store, its dropped-report counter and the HCLK slave, more
# where the control bound needs them, and basic clusters on a 600 um pitch
# along the strip. Counts, distance bounds (um) and patch delays (ns) are
# the derivation's, which the spare check holds
export SPARE_CONTROL = gen_window[0].u_window_control. 3 gen_window[1].u_window_control. 3 gen_window[2].u_window_control. 3 gen_window[3].u_window_control. 3 u_register_bank. 3 u_report_store. 1 u_report_store.dropped_q 1 u_ahb_slave. 1
export SPARE_PITCH = 600 254
export SPARE_ABOVE_BLOCKS = 1
export SPARE_EXPECT = control 18 basic 5
export SPARE_BOUND = basic 300 control 300 reset 600
# the grid's 600 um pitch exceeds the basic bound, so basic clusters are
# added where logic lies beyond 85% of it (run signoff-20: a hold buffer that
# routing added stood 312 um from every basic kind)
export SPARE_BASIC_FILL = 1
export SPARE_PATCH = basic 1.4 control 1.8

# clock tree: the lclk trunk by script, then trees below its taps, the two
# gates and the hclk multiplexer; IHP's fanout limit of 8 holds on them too
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/trunk.tcl
export CTS_CLUSTER_SIZE = 8
# the leaves of the trees below the taps drive clusters of up to eight
# flops in the strip, which a drive of 2 holds within the slew; a leaf of
# drive 4 or more spends its power on every edge, in idle too, and the
# trees' roots then need a longer chain to meet the partitions' latency
# (specification, section "Area")
export CTS_LEAF_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/balance_top.tcl
# the register bank's read path, bounded at 8 ns, reads worst once extracted
export SETUP_SLACK_MARGIN = 0.3
export BALANCE_BUFFER = sg13g2_buf_4
export BALANCE_TOLERANCE = 0.03
# the store and merge tree, which spans the strip, and the bank tree came
# out 0.15 and 0.05 ns later against the taps once routed and extracted at
# the slow corner than their estimates after the tree was built (run
# signoff-7)
export BALANCE_ALLOWANCE = u_store_gate.u_cell 0.15 u_bank_gate.u_cell 0.05
# the hclk tree follows the lclk taps only up to a mean arrival that keeps
# its insertion under the 3.0 ns target, since the partitions' leaf gates
# put the taps' mean near 3.3 ns; the skew left between the two trees in
# shift is met by the delay cells at the synchronizer inputs and hold repair
export BALANCE_LATEST = u_hclk_mux.u_cell 2.7
export CROSSING_DELAY_CELL = sg13g2_dlygate4sd3_1
export HOLD_SLACK_MARGIN = 0.1

# routing; TopMetal2 is left to chip power
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export ROUTE_ADJUSTMENTS = Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/eco_route.tcl
export ROUTED_SETUP_MARGIN = 0.6
export ROUTED_HOLD_MARGIN = 0.1
export ROUTED_SLEW_MARGIN = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
