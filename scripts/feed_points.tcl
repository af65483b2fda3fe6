# environment: LEVEL; prints the [power] sources of signoff/LEVEL.toml from
# the routed level, where the chip's TopMetal2 rail pairs cross its
# TopMetal1 straps
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
  read_lef $lef
}
if {$level eq "drd_top"} {
  read_lef build/drd_port/abstract/drd_port.lef
}
read_def build/$level/final.def

proc um {dbu} { ord::dbu_to_microns $dbu }

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drd_port"} { lappend partitions [$inst getBBox] }
}

proc over_partition {x} {
  foreach box $::partitions {
    if {$x > [um [$box xMin]] && $x < [um [$box xMax]]} { return 1 }
  }
  return 0
}

# upright TopMetal1 straps of each supply: centre line and extent
foreach net {VDD VSS} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDY] < [$wire getDX]} continue
      lappend found [list [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] [um [$wire yMin]] [um [$wire yMax]]]
    }
  }
  if {[llength $found] == 0} {
    puts "FAIL feed_points $level: no TopMetal1 straps of $net"
    exit 1
  }
  dict set straps $net $found
}

# a feed point on every strap that a rail crosses, the strap's centre line
# at the rail's height
proc crossings {net y {outside 0}} {
  set points {}
  foreach strap [dict get $::straps $net] {
    lassign $strap x y0 y1
    if {$y < $y0 || $y > $y1} continue
    if {$outside && [over_partition $x]} continue
    lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
  }
  lsort -unique -dictionary $points
}

# rail pairs over the partitions' south bands, mid-height and north bands,
# and at the top one more over the middle of the north strip; below the
# strip the top feeds only its straps outside the partitions, whose own
# straps are fed in their runs
if {$level eq "drd_port"} {
  set height [um [[$block getDieArea] yMax]]
  set base 0.0
} else {
  set first [lindex $partitions 0]
  set height [um [expr {[$first yMax] - [$first yMin]}]]
  set base [um [$first yMin]]
}
set rows [lmap y [list 21.10 [expr {$height / 2}] [expr {$height - 24.10}]] { expr {$base + $y} }]

foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach y $rows {
    puts "  [join [crossings $net $y [expr {$level eq "drd_top"}]] {, }],"
  }
  if {$level eq "drd_top"} {
    set strip_middle [expr {([um [$first yMax]] + [um [[$block getCoreArea] yMax]]) / 2}]
    set points [crossings $net $strip_middle]
    for {set index 0} {$index < [llength $points]} {incr index 6} {
      puts "  [join [lrange $points $index [expr {$index + 5}]] {, }],"
    }
  }
  puts "\]"
}
