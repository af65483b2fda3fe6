set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site 0.48
set row 3.78
set band 40.0
set halo 10.0

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 921 [format "%s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set wide {}
set narrow {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_256x32* $master]} { lappend wide $inst }
  if {[string match RM_IHPSG13_2P_256x16* $master]} { lappend narrow $inst }
}
if {[llength $wide] != 2 || [llength $narrow] != 1} {
  utl::error FLW 922 "expected two 256x32 and one 256x16 ring macros, found [llength $wide] and [llength $narrow]"
}
set wide [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $wide]
lassign $wide west east
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# the 256x32 macros turned on the south band's halo, the west one with its
# pins facing east and the east one facing west, so that the datapath runs
# north between them. Macros flush east stand half a Metal2 track off the
# site grid: on the grid some of their closely spaced pins have no access
# point.
set band_top [expr {$core_y0 + ceil($band / $row) * $row}]
set turned_width [lindex [macro_size $east] 1]
place $west $core_x0 [expr {$band_top + $halo}] R90
place $east [expr {floor(($core_x1 - $turned_width) / $site) * $site - $site / 2}] [expr {$band_top + $halo}] R270

# the 256x16 upright, flush east under the north band, pins south
lassign [macro_size $narrow] width height
place $narrow [expr {floor(($core_x1 - $width) / $site) * $site - $site / 2}] [expr {$core_y1 - $band - $halo - $height}] R0

# regional clock gate in the top row, under the clock pin at mid-north
set gate [$block findInst u_clock_gate.u_cell]
if {$gate eq "NULL"} {
  utl::error FLW 923 "regional clock gate u_clock_gate.u_cell not found"
}
set top_row ""
foreach candidate [$block getRows] {
  if {$top_row eq "" || [[$candidate getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $candidate
  }
}
lassign [$top_row getOrigin] row_x row_y
set pitch [ord::microns_to_dbu $site]
set x [expr {$row_x + (([ord::microns_to_dbu [expr {$die_x1 / 2}]] - $row_x) / $pitch) * $pitch}]
$gate setOrient [$top_row getOrient]
$gate setLocation $x $row_y
$gate setPlacementStatus FIRM
utl::info FLW 924 "[$gate getName] at the clock pin"

# read data registers at the pin edge, past the 20 um halo: two rows under
# an upright macro, one column of flops (16.8 um) beside a turned one
proc pin_edge_band {macro} {
  upvar core_y0 core_y0 row row
  set box [$macro getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  switch [$macro getOrient] {
    R90 { return [list [expr {$x1 + 20.0}] $y0 [expr {$x1 + 40.0}] $y1] }
    R270 { return [list [expr {$x0 - 40.0}] $y0 [expr {$x0 - 20.0}] $y1] }
  }
  set top [expr {$core_y0 + floor(($y0 - 20.0 - $core_y0) / $row) * $row}]
  list $x0 [expr {$top - 2 * $row}] $x1 $top
}

foreach macro [concat $wide $narrow] {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  set name "[$macro getName]_read"
  set region [odb::dbRegion_create $block $name]
  lassign [pin_edge_band $macro] x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  utl::info FLW 925 [format "%d read data registers of %s in (%.2f, %.2f) to (%.2f, %.2f)" [llength $flops] [$macro getName] $x0 $y0 $x1 $y1]
}

