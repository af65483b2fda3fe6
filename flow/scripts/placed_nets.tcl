# after global placement: the SRAMs' read registers beside the SRAMs
# where SRAM_REGISTERS lists them, shared ties at the SRAM pins that function never
# reads, trees of fanout 8 for the nets in WIDE_TREE_NETS, then the
# spare-cell clusters
if {[info exists ::env(SRAM_REGISTERS)] && [llength $::env(SRAM_REGISTERS)]} {
  source [file join [file dirname [info script]] sram_registers.tcl]
}
source [file join [file dirname [info script]] shared_ties.tcl]
if {[info exists ::env(WIDE_TREE_NETS)] && [llength $::env(WIDE_TREE_NETS)]} {
  source [file join [file dirname [info script]] wide_trees.tcl]
}
source [file join [file dirname [info script]] spares.tcl]
