# environment: CORNER (slow or fast), MODE, TOP_NETLIST, PORT_NETLIST, and
# TOP_SPEF and PORT_SPEF, which are none for a netlist without parasitics
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  error "corner $corner is neither slow nor fast"
}

set_thread_count 4
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
  read_liberty $sram/lib/${macro}_[dict get $sram_views $corner].lib
}

# linked with its hierarchy, which read_spef -path needs
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier drd_top

if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
  foreach port {0 1 2 3} {
    read_spef -path u_port$port $::env(PORT_SPEF)
  }
}

# port delays count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc constraints/drd_top/$mode.sdc
