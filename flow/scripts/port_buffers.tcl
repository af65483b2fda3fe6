# the global placer keeps out of the south band, so the south ports' buffers
# are brought to their pins here and legalized with the rest
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} continue
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] > [$core yMin]} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    set x0 [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
    $inst setLocation $x0 [$core yMin]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 951 "$moved port buffers moved into the south band"

# shared ties and spare-cell clusters, once the cells have their places
source [file join [file dirname [info script]] placed_nets.tcl]
