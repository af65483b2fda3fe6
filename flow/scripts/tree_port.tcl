# the tree is built below the regional gate alone, so the gate stays the
# first cell after the clock pin and the ring macros join the flops' levels
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] != 1} {
  utl::error FLW 961 "expected one regional clock gate, found [llength $gates]"
}
set gated [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]

set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  {*}$::env(CTS_EXTRA_ARGS) \
  -clk_nets [get_name $gated]]
utl::info FLW 962 "tree below [get_full_name $gates] on net [get_name $gated]"
