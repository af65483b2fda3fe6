# Liberty files of one level at one corner, for the hand-off sessions.
# handoff_libs LEVEL CORNER PORT_VIEWS: the kit's cells and SRAMs at the
# corner (slow, typ or fast), and for drd_top the partition's own view
# PORT_VIEWS/drd_port_CORNER.lib, which stands for the four copies
proc handoff_libs {level corner port_views} {
  set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  if {![dict exists $cell_views $corner]} {
    error "corner $corner is none of slow, typ and fast"
  }
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libs [list $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib]
  if {$level eq "drd_port"} {
    set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
  } elseif {$level eq "drd_top"} {
    set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
    lappend libs $port_views/drd_port_$corner.lib
  } else {
    error "level $level is neither drd_port nor drd_top"
  }
  foreach macro $macros {
    lappend libs $sram/${macro}_[dict get $sram_views $corner].lib
  }
  return $libs
}

# LEF files of one level: the kit's technology, cells and SRAMs, and for
# drd_top the partition's abstract PORT_VIEWS/drd_port.lef
proc handoff_lefs {level port_views} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
  if {$level eq "drd_port"} {
    lappend lefs $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
  } else {
    lappend lefs $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $port_views/drd_port.lef
  }
  return $lefs
}

# sign-off's name of a corner, which names its parasitics
proc signoff_corner {corner} {
  dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner
}

# the SPEF's divider, as sign-off reads it: a flat layout whose names hold a
# slash is written with | instead
proc read_spef_as_written {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
