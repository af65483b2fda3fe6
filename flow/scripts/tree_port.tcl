# the tree is built below the regional gate, so the gate stays the first
# cell after the clock pin and the ring macros join the flops' levels
set gate [get_cells -quiet u_clock_gate.u_cell]
if {[llength $gate] != 1} {
  utl::error FLW 961 "regional clock gate u_clock_gate.u_cell not found"
}
set nets [list [get_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]]

# the leaf gates are sinks of that tree, and their own nets are built in
# the same run so that the builder balances them against the ungated flops
foreach leaf [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  if {[get_full_name $leaf] eq [get_full_name $gate]} continue
  lappend nets [get_name [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]]
}

set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  {*}$::env(CTS_EXTRA_ARGS)]
utl::info FLW 962 "tree below [get_full_name $gate] on [llength $nets] nets: $nets"
