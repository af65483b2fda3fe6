source [file join [file dirname [info script]] rows.tcl]

# the abstract blocks Metal1 to its edge, so no row, rails included, may
# come within 1.92 um of a partition above or below it, and the rows
# beside one keep 1.92 um from it as well: its SRAMs stand within 1 um
# inside its east edge, and their n-well and buried n-layer need 1.8 and
# 2.2 um of p-well to the top cells' n-wells, which reach 0.24 um past the
# cells
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drd_port"} { lappend partitions [$inst getBBox] }
}
set keep [ord::microns_to_dbu 1.92]
foreach row [$block getRows] {
  set box [$row getBBox]
  set step [$row getSpacing]
  set left 0
  set right 0
  set gone 0
  foreach partition $partitions {
    set beside [expr {[$box yMin] < [$partition yMax] && [$partition yMin] < [$box yMax]}]
    set across [expr {[$box xMin] < [$partition xMax] && [$partition xMin] < [$box xMax]}]
    set below [expr {[$partition yMin] - [$box yMax]}]
    set above [expr {[$box yMin] - [$partition yMax]}]
    if {$across && (($below >= 0 && $below < $keep) || ($above >= 0 && $above < $keep))} { set gone 1 }
    set gap [expr {[$box xMin] - [$partition xMax]}]
    if {$beside && $gap >= 0 && $gap < $keep} {
      set left [expr {max($left, ($keep - $gap + $step - 1) / $step)}]
    }
    set gap [expr {[$partition xMin] - [$box xMax]}]
    if {$beside && $gap >= 0 && $gap < $keep} {
      set right [expr {max($right, ($keep - $gap + $step - 1) / $step)}]
    }
  }
  if {!$gone && !$left && !$right} continue
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set sites [expr {[$row getSiteCount] - $left - $right}]
  odb::dbRow_destroy $row
  if {!$gone && $sites > 0} {
    odb::dbRow_create $block $name $site [expr {$x + $left * $step}] $y $orient HORIZONTAL $sites $step
  }
}

# soft blockages: the band, channels and margins take only port buffers
# and repeaters, which repair and legalization may still put there
set core [$block getCoreArea]
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set top [[lindex $partitions 0] yMax]
set bottom [[lindex $partitions 0] yMin]

set keepouts [list [list [$core xMin] [$core yMin] [$core xMax] $bottom]]
set previous [$core xMin]
foreach box $partitions {
  lappend keepouts [list $previous $bottom [$box xMin] $top]
  set previous [$box xMax]
}
lappend keepouts [list $previous $bottom [$core xMax] $top]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} continue
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
