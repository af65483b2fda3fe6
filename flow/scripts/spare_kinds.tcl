# Spare-cell clusters: what each kind of cluster holds (specification,
# section "Spare cells"). Read by the insertion script and by the spare
# check, so that both count the same cells.
#
# A basic cluster serves a small change anywhere: a new term, a changed
# compare or select, a signal delayed by one cycle. A control cluster adds
# the wide gates that an all-ones or decode term of a register field needs:
# two 16-bit all-ones terms (four NAND4 and an OR4 each), each with the AND2
# that gates an increment enable.
set ::spare_kinds {
  basic {
    sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_dfrbpq_1 1
  }
  control {
    sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 sg13g2_or2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_dfrbpq_1 1
    sg13g2_nand4_1 8 sg13g2_or4_1 2
  }
}

# the spare flop, and the kit's fanout limit, which every tie net keeps to
set ::spare_flop sg13g2_dfrbpq_1
set ::spare_tie_fanout 8

# spare instances are named spare_<cluster>_<cell>_<index>, with cluster
# b<n> for a basic and c<n> for a control cluster; ties and tie nets are
# spare_<cluster>_tielo_<index>, spare_<cluster>_tiehi_0, and the nets
# spare_<cluster>_lo_<index>, spare_<cluster>_hi_0
proc spare_cluster_of {name} {
  if {[regexp {^spare_([bc][0-9]+)_} $name -> cluster]} { return $cluster }
  return ""
}

# the regional gates of each level by instance name; every other clock gate
# is a leaf gate, below a regional gate or on the ungated trunk
set ::regional_gates {
  drd_port {u_clock_gate.u_cell}
  drd_top {u_store_gate.u_cell u_bank_gate.u_cell}
}
proc gate_kind {level inst} {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { return "" }
  expr {[string map {\\ {}} [$inst getName]] in [dict get $::regional_gates $level] ? "regional" : "leaf"}
}
