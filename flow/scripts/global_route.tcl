# the floorplan's adjustments keep the placer out of crowded regions, and
# the router needs less held back for pin access
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a partition's abstract has no antenna values, so the router can't see a
# long top wire on one of its gates or diodes: each input of a partition
# and each gate that a partition drives gets an antenna diode beside it
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc protect {iterm} {
  upvar block block diode diode count count
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set cell [odb::dbInst_create $block $diode "antenna_diode_$count"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  incr count
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      protect $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { protect $load }
      }
    }
  }
}
if {$count > 0} {
  global_connect
  detailed_placement
  utl::info FLW 971 "$count antenna diodes beside the partitions' pins and the gates they drive"
}
