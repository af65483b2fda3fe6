set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site 0.48
set row 3.78
set west_margin 39.36
set pitch 747.84
set south_band [expr {5 * $row}]

proc place {inst x y} {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 931 [format "%s at (%.2f, %.2f)" [$inst getName] $x $y]
}

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "drd_port"} { lappend partitions $inst }
  if {[string match RM_IHPSG13_1P_256x64* $master]} { lappend srams $inst }
}
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  utl::error FLW 932 "expected four partitions and two report SRAMs, found [llength $partitions] and [llength $srams]"
}

set index 0
foreach partition [by_name $partitions] {
  place $partition [expr {$west_margin + $index * $pitch}] [expr {$core_y0 + $south_band}]
  incr index
}

# report SRAMs at the strip's west and east ends, flush north with their
# pins south: the partitions' buses and the SRAMs' own converge on the
# merge unit and register bank in the middle, where the strip then keeps
# its full height for them
lassign [by_name $srams] west east
set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
set height [ord::dbu_to_microns [[$west getMaster] getHeight]]
set y [expr {$core_y1 - $height}]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
place $west [expr {ceil(($core_x0 + 10.0) / $site) * $site}] $y
place $east [expr {floor(($core_x1 - 10.0 - $width) / $site) * $site}] $y

# window control above each partition, its gate enable flop at the clock
# entry, where the enable path has lost the leaf latency
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc region {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

foreach partition [by_name $partitions] {
  set box [$partition getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set top [expr {$core_y0 + ceil(([ord::dbu_to_microns [$box yMax]] - $core_y0) / $row) * $row}]
  set clock_x [expr {($x0 + $x1) / 2}]
  foreach iterm [$partition getITerms] {
    if {[[$iterm getMTerm] getName] eq "lclk"} {
      set pin [$iterm getBBox]
      set clock_x [expr {([ord::dbu_to_microns [$pin xMin]] + [ord::dbu_to_microns [$pin xMax]]) / 2}]
    }
  }

  set enable [driver_of [$partition findITerm clock_enable]]
  if {$enable eq "" || ![string match sg13g2_*df* [[$enable getMaster] getName]]} {
    utl::error FLW 933 "the gate enable of [$partition getName] comes from no flop"
  }
  region "[$partition getName]_enable" [expr {$clock_x - 20}] $top [expr {$clock_x + 20}] [expr {$top + 3 * $row}] [list $enable]

  set prefix [string range [$enable getName] 0 [string first ".u_window_control." [$enable getName]]]
  set control {}
  foreach inst [$block getInsts] {
    if {[string first "${prefix}u_window_control." [$inst getName]] == 0 && $inst ne $enable} {
      lappend control $inst
    }
  }
  region "[$partition getName]_control" [expr {$clock_x - 200}] [expr {$top + 3 * $row}] [expr {$clock_x + 200}] [expr {$top + 18 * $row}] $control
  utl::info FLW 934 "[$partition getName]: gate enable [$enable getName] at x [format %.2f $clock_x], [llength $control] window control cells above"
}
