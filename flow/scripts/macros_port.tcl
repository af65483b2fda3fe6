set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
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

# flush east, half a Metal2 track off the site grid: on the grid some of
# the macros' closely spaced pins have no access point
proc east_x {inst} {
  upvar die_x1 die_x1 site site
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  expr {floor(($die_x1 - $width) / $site) * $site - $site / 2}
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
lassign $wide south north

# south band of whole rows, then the halo on the macro's plain side
set band_top [expr {$core_y0 + ceil($band / $row) * $row}]
place $south [east_x $south] [expr {$band_top + $halo}] MX

set height [ord::dbu_to_microns [[$narrow getMaster] getHeight]]
place $narrow [east_x $narrow] [expr {round(($die_y1 - $height) / 2 / 0.01) * 0.01}] R0

set height [ord::dbu_to_microns [[$north getMaster] getHeight]]
place $north [east_x $north] [expr {$core_y1 - $band - $halo - $height}] R0

# regional clock gate in the top row, under the clock pin at mid-north
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
if {[llength $gates] != 1} {
  utl::error FLW 923 "expected one regional clock gate, found [llength $gates]"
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
set gate [lindex $gates 0]
$gate setOrient [$top_row getOrient]
$gate setLocation $x $row_y
$gate setPlacementStatus FIRM
utl::info FLW 924 "[$gate getName] at the clock pin"

# read data registers at the pin edge
proc pin_edge_band {macro depth} {
  upvar core_y0 core_y0 row row
  set box [$macro getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {[$macro getOrient] eq "MX"} {
    set edge [expr {[ord::dbu_to_microns [$box yMax]] + 20.0}]
    set y0 [expr {$core_y0 + ceil(($edge - $core_y0) / $row) * $row}]
    set y1 [expr {$y0 + $depth * $row}]
  } else {
    set edge [expr {[ord::dbu_to_microns [$box yMin]] - 20.0}]
    set y1 [expr {$core_y0 + floor(($edge - $core_y0) / $row) * $row}]
    set y0 [expr {$y1 - $depth * $row}]
  }
  list $x0 $y0 $x1 $y1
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
  lassign [pin_edge_band $macro 2] x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  utl::info FLW 925 [format "%d read data registers of %s at y %.2f to %.2f" [llength $flops] [$macro getName] $y0 $y1]
}

# the north band over the north macro is reached only past the macro's west
# end, through the spine beside it: the global placer leaves both to the
# port buffers, the regional gate and the wires, and the boundary registers
# stand south of the macro, where only their port wires have to pass
set box [$north getBBox]
set band_y0 [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
set spine_x1 [expr {[$box xMin] - [ord::microns_to_dbu $halo]}]
foreach keepout [list \
    [list $spine_x1 $band_y0 [$core xMax] [$core yMax]] \
    [list [$core xMin] [$box yMin] $spine_x1 $band_y0]] {
  set blockage [odb::dbBlockage_create $block {*}$keepout]
  $blockage setSoft
}
utl::info FLW 926 "north band and west spine beside [$north getName] kept for routing"
