source [file join [file dirname [info script]] ports_top.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row [ord::microns_to_dbu 3.78]
set site [ord::microns_to_dbu 0.48]

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# cells go on the site grid of the row at or just above y
proc put {inst x y} {
  upvar core core row row site site block block
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin] + $row - 1) / $row) * $row}]
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} { $inst setOrient [$candidate getOrient] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc new_buffer {name master x y} {
  upvar block block db db core core row row site site
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  put $inst $x $y
  return $inst
}

proc new_net {name} {
  upvar block block
  odb::dbNet_create $block $name
}

# clock multiplexers under their pins at mid-north
set muxes {}
foreach clock {lclk hclk} {
  set bterm [$block findBTerm $clock]
  set mux ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
  }
  if {$mux eq ""} {
    utl::error FLW 981 "no clock multiplexer behind $clock"
  }
  put $mux [pin_x $bterm] [expr {[$core yMax] - ([dict size $muxes] + 2) * $row}]
  dict set muxes $clock $mux
}
set root [[[dict get $muxes lclk] findITerm X] getNet]

# sinks of the lclk root: partition pins, the top's regional gates and the
# ungated registers
set partitions {}
set gates {}
set ungated {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "drd_port"} {
    lappend partitions $iterm
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend gates $iterm
  } else {
    lappend ungated $iterm
  }
}
if {[llength $partitions] != 4 || [llength $gates] != 2} {
  utl::error FLW 982 "expected four partitions and two regional gates on [$root getName], found [llength $partitions] and [llength $gates]"
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $partitions]
set gates [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $gates]

# the trunk runs one row above the partitions
set partition_top [[[lindex $partitions 0] getInst] getBBox]
set trunk_y [expr {[$partition_top yMax] + $row}]
set taps_x [lmap iterm $partitions { lindex [$iterm getAvgXY] 1 }]
set west_x [expr {([lindex $taps_x 0] + [lindex $taps_x 1]) / 2}]
set east_x [expr {([lindex $taps_x 2] + [lindex $taps_x 3]) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]

# root buffer under the multiplexer, centre, two halves and their taps
set root_buffer [new_buffer lclk_trunk_root sg13g2_buf_16 [pin_x [$block findBTerm lclk]] [expr {[$core yMax] - 5 * $row}]]
set centre [new_buffer lclk_trunk_centre sg13g2_buf_16 $middle_x $trunk_y]
set west [new_buffer lclk_trunk_west sg13g2_buf_16 $west_x $trunk_y]
set east [new_buffer lclk_trunk_east sg13g2_buf_16 $east_x $trunk_y]

set down [new_net lclk_trunk_down]
[$root_buffer findITerm X] connect $down
[$centre findITerm A] connect $down
set arms [new_net lclk_trunk_arms]
[$centre findITerm X] connect $arms
set trunk_nets [list $root $down $arms]
foreach half [list $west $east] name {west east} {
  [$half findITerm A] connect $arms
  set net [new_net lclk_half_$name]
  [$half findITerm X] connect $net
  dict set half_nets $half $net
  lappend trunk_nets $net
}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} { $iterm disconnect }
}
[$root_buffer findITerm A] connect $root

# one tap above each partition's clock pin, and taps for the two gates at
# the inner ends of the halves, a row higher
set leaf_nets {}
set tap_nets {}
foreach iterm $partitions x $taps_x index {0 1 2 3} {
  set half [expr {$index < 2 ? $west : $east}]
  set tap [new_buffer lclk_tap_$index sg13g2_buf_8 $x $trunk_y]
  [$tap findITerm A] connect [dict get $half_nets $half]
  set leaf [new_net lclk_leaf_$index]
  [$tap findITerm X] connect $leaf
  $iterm connect $leaf
  lappend leaf_nets $leaf
  dict set tap_nets $index $leaf
}
foreach iterm $gates x [list [lindex $taps_x 1] [lindex $taps_x 2]] half [list $west $east] name {west east} {
  set gate [$iterm getInst]
  set tap [new_buffer lclk_tap_gate_$name sg13g2_buf_8 $x [expr {$trunk_y + $row}]]
  put $gate $x [expr {$trunk_y + 2 * $row}]
  [$tap findITerm A] connect [dict get $half_nets $half]
  set net [new_net lclk_gate_leaf_$name]
  [$tap findITerm X] connect $net
  $iterm connect $net
  lappend trunk_nets $net
  lappend leaf_nets [[$gate findITerm GCLK] getNet]
}

# ungated registers hang on the nearest partition tap, whose tree the tree
# builder balances against the partition's own latency
foreach iterm $ungated {
  set x [lindex [$iterm getAvgXY] 1]
  set best 0
  foreach tap_x $taps_x index {0 1 2 3} {
    if {abs($tap_x - $x) < abs([lindex $taps_x $best] - $x)} { set best $index }
  }
  $iterm connect [dict get $tap_nets $best]
}

# double width and double spacing on the trunk, which no later step touches
create_ndr -name trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach inst [list $root_buffer $centre $west $east] {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match lclk_tap_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

lappend leaf_nets [[[dict get $muxes hclk] findITerm X] getNet]
set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  {*}$::env(CTS_EXTRA_ARGS) \
  -sink_clustering_buffer $::env(CTS_LEAF_CELLS) \
  -clk_nets [lmap net $leaf_nets { $net getName }]]
utl::info FLW 983 "lclk trunk at y [ord::dbu_to_microns $trunk_y] with [llength $trunk_nets] nets, trees below [llength $leaf_nets] nets"
