# the tree is built from the clock pin in one run, so that the builder
# balances each leaf gate's branch against the ungated flops; given the
# regional gate's net alone it left the leaf-gated nets unbuffered. The
# regional gate is the pin's only load and stays the first cell after it
set gate [get_cells -quiet u_clock_gate.u_cell]
if {[llength $gate] != 1} {
  utl::error FLW 961 "regional clock gate u_clock_gate.u_cell not found"
}
set leaves [lsearch -all -inline -not [lmap leaf [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] { get_full_name $leaf }] u_clock_gate.u_cell]

set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_slew $::env(CTS_LEAF_SLEW) \
  -sink_clustering_buffer $::env(CTS_LEAF_CELLS) \
  {*}$::env(CTS_EXTRA_ARGS)]
utl::info FLW 962 "tree from lclk through [get_full_name $gate] and [llength $leaves] leaf gates: $leaves"
