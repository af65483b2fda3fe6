export DESIGN_NAME = drd_port
export DESIGN_NICKNAME = drd_port
export PLATFORM = ihp-sg13g2

LEVEL_BUILD = $(PROJECT_ROOT)/build/drd_port
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RING = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export WORK_HOME = $(LEVEL_BUILD)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/drd_port.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints/drd_port
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# ring macros and corners
export ADDITIONAL_LEFS = $(foreach macro,$(RING),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(RING),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(RING),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(RING),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(RING),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
include $(LEVEL_BUILD)/outline.mk
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_port.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# power grid, on the top's strap phase at x = 39.36 + p * 747.84; at 49.52
# um the VDD straps cross the short VDD! pins at the pin edge of both turned
# 256x32 macros, which run east and west on Metal4
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export STRAP_PHASE = 49.52

# placement
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# after global placement: ties shared by up to eight SRAM pins that
# function never reads (the BIST buses, the read-only port's data and
# mask), then the spares (specification, sections "Area" and "Spare
# cells")
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_nets.tcl
export TIE_SHARE = 8
export TIE_SHARE_MACROS = u_ring.u_ring_low.u_macro u_ring.u_ring_middle.u_macro u_ring.u_ring_high.u_macro
export TIE_SHARE_PINS = A_BIST_DIN* A_BIST_BM* A_BIST_ADDR* B_BIST_DIN* B_BIST_BM* B_BIST_ADDR* B_DIN* B_BM*
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# slow edges are kept well inside the library's 2.5 ns
export SLEW_MARGIN = 60
export SCAN_CHAINS = lclk 0 4
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_port.tcl
# the pins of releases 1.0 and 1.1, which a chip floorplan holds
export KEEP_PINS = $(PROJECT_ROOT)/flow/drd_port/pins.txt
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export TNS_END_PERCENT = 100

# spare-cell clusters (specification, section "Spare cells"): control
# clusters at the peak picker and the candidate list, more where the control
# bound needs them, and basic clusters on a 240 um grid. Counts, distance
# bounds (um) and patch delays (ns) are the derivation's, which the spare
# check holds
export SPARE_CONTROL = u_picker. 2 u_list. 3
export SPARE_PITCH = 240 240
export SPARE_EXPECT = control 5 basic 18
export SPARE_BOUND = basic 250 control 250 reset 600
export SPARE_PATCH = basic 1.3 control 1.7

# clock tree; IHP's fanout limit of 8 holds on the tree too. Leaves aim at
# 150 ps at the registers at the slow corner, about 100 ps at the typical
# one against sign-off's 150 ps, so that each drives eight registers where
# the builder's own aim of 84 ps gave four or five. Leaves are of drive 4
# or less, since with the whole library the builder took drive-8 leaves in
# one run of two; the levels above keep the whole library, which holds the
# insertion near release 3.0's (specification, section "Area")
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tree_port.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_LEAF_SLEW = 0.15
export CTS_LEAF_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing; the floorplan's layer adjustments steer the placer, and the
# router gets its own
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export ROUTE_ADJUSTMENTS = Metal2 0.15 Metal3 0.1 Metal4 0.0 Metal5 0.0
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/eco_route.tcl
export ROUTED_SETUP_MARGIN = 0.6
export ROUTED_HOLD_MARGIN = 0.1
export ROUTED_SLEW_MARGIN = 60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
