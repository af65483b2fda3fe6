# the grid stops its straps short of each partition: close the gap where a
# strap meets a partition strap of its net on the same track
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set reach [ord::microns_to_dbu 4.0]
set joined 0

# strap pins of a partition, placed unturned as every partition is
proc pin_straps {inst net_name layer} {
  set found {}
  lassign [$inst getLocation] x y
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} continue
      lappend found [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $found
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drd_port"} { lappend partitions $inst }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach partition $partitions {
    lappend straps {*}[pin_straps $partition $net_name $top_metal]
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_metal} continue
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 != $x0 || $sx1 != $x1} continue
        if {$y1 < $sy0 && $sy0 - $y1 <= $reach} {
          odb::dbSBox_create $swire $top_metal $x0 $y1 $x1 [expr {$sy0 + ($sx1 - $sx0)}] STRIPE
          incr joined
        } elseif {$y0 > $sy1 && $y0 - $sy1 <= $reach} {
          odb::dbSBox_create $swire $top_metal $x0 [expr {$sy1 - ($sx1 - $sx0)}] $x1 $y0 STRIPE
          incr joined
        }
      }
    }
  }
}
utl::info FLW 961 "$joined TopMetal1 straps joined to the partitions'"
