set block [ord::get_db_block]
cut_rows -halo_width_x 0 -halo_width_y 0

proc cut_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set step [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $row_x) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block "${name}_west" $site $row_x $row_y $orient HORIZONTAL $left $step
    }
    set skip [expr {($x1 - $row_x + $step - 1) / $step}]
    if {$skip < $count} {
      odb::dbRow_create $block "${name}_east" $site [expr {$row_x + $skip * $step}] $row_y $orient HORIZONTAL [expr {$count - $skip}] $step
    }
  }
}

# SRAM halos, 20 um on the pin side: no rail or strap via lands by the pins
set near [ord::microns_to_dbu 10]
set far [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  set west $near
  set east $near
  set south $near
  set north $near
  switch [$inst getOrient] {
    R0 { set south $far }
    MX { set north $far }
    R90 { set east $far }
    R270 { set west $far }
  }
  cut_out [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]
}
