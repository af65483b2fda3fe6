# environment: LEVEL, DEF (the routed level), MACROS (whose LEFs are read)
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set low 54.0
set high 58.0
set band_height 40.0

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
if {$level eq "drd_top"} {
  read_lef build/drd_port/abstract/drd_port.lef
}
read_def $::env(DEF)

proc um {dbu} { ord::dbu_to_microns $dbu }
proc box {inst} {
  set bbox [$inst getBBox]
  list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# an SRAM's halo is 20 um on its pin side, which its orientation gives, and
# 10 um elsewhere; a partition blocks only its own outline
proc blocked {inst} {
  lassign [box $inst] x0 y0 x1 y1
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    return [list $x0 $y0 $x1 $y1]
  }
  lassign {10.0 10.0 10.0 10.0} west south east north
  switch [$inst getOrient] {
    R0 { set south 20.0 }
    MX { set north 20.0 }
    R90 { set east 20.0 }
    R270 { set west 20.0 }
  }
  list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]
}

proc free_area {region} {
  lassign $region x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $::macros {
    set free [expr {$free - [overlap [blocked $macro] $region]}]
  }
  return $free
}

# cell area inside a region over its free area, fill and decap left out
proc utilization {region} {
  set used 0.0
  foreach inst $::cells {
    set used [expr {$used + [overlap [box $inst] $region]}]
  }
  set free [free_area $region]
  expr {$free > 0 ? 100.0 * $used / $free : 0.0}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  puts "check utilization $level: FAIL"
  puts "FAIL utilization $level: no standard cells in $::env(DEF)"
  exit 1
}

set problems {}
if {$level eq "drd_port"} {
  set main core
  set regions [list \
    core $core_box \
    south_band [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $band_height}]] \
    datapath [list $core_x0 [expr {$core_y0 + $band_height}] $core_x1 [expr {$core_y1 - $band_height}]] \
    north_band [list $core_x0 [expr {$core_y1 - $band_height}] $core_x1 $core_y1]]
} else {
  # a partition's halo is the band, channels and margins around it up to
  # the first row of the north strip, which hold only port buffers and
  # repeaters; the top's cells there still count
  set main north_strip
  set partitions [lsearch -all -inline -exact -index 0 \
    [lmap inst $macros { list [[$inst getMaster] getName] $inst }] drd_port]
  if {[llength $partitions] != 4} {
    puts "check utilization $level: FAIL"
    puts "FAIL utilization $level: [llength $partitions] partitions, not 4"
    exit 1
  }
  set partition_top [lindex [box [lindex $partitions 0 1]] 3]
  set strip_y0 $core_y1
  foreach row [$block getRows] {
    set row_y0 [um [[$row getBBox] yMin]]
    if {$row_y0 >= $partition_top - 0.01 && $row_y0 < $strip_y0} {
      set strip_y0 $row_y0
    }
  }
  set regions [list north_strip [list $core_x0 $strip_y0 $core_x1 $core_y1]]
  set band_cells 0
  set band_area 0.0
  foreach inst $cells {
    lassign [box $inst] x0 y0 x1 y1
    if {$y0 < $strip_y0 - 0.01} {
      incr band_cells
      set band_area [expr {$band_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
}

# every standard cell of the level over the free area of its main region
set total 0.0
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
}
set free [free_area [dict get $regions $main]]
set value [expr {$free > 0 ? 100.0 * $total / $free : 0.0}]
puts [format "utilization %s %s %.1f%% cells %.0f um2 free %.0f um2" $level $main $value $total $free]
foreach {name region} $regions {
  if {$name eq $main} continue
  puts [format "utilization %s %s %.1f%%" $level $name [utilization $region]]
}
if {$level eq "drd_top"} {
  puts [format "utilization %s band_and_channels cells %d area %.1f um2" $level $band_cells $band_area]
}

# the outline is sized for 56%: under the band it wastes area, over it the
# level loses the room that repair and routing need
set missed [expr {$value < $low || $value > $high}]
if {$missed} {
  lappend problems [format "%s at %.1f%%, limits %.0f%% to %.0f%%" $main $value $low $high]
}

# a miss of the band alone may stand in the pending list with its figure
# and reason, since the outline is kept for the chip's floorplan; a row
# whose level meets the band must go
set key utilization_$level
set listed ""
if {[file exists tb/pending]} {
  set channel [open tb/pending]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq $key} { set listed [string trim [string range $line [string length $key] end]] }
  }
  close $channel
}
if {$listed ne "" && !$missed} {
  lappend problems "the band is met, so the row $key in tb/pending must go"
} elseif {$listed ne "" && [llength $problems] == 1} {
  puts "check utilization $level: LISTED"
  puts "LISTED utilization $level: [lindex $problems 0] (tb/pending: $listed)"
  exit 0
}
if {[llength $problems] == 0} {
  puts "check utilization $level: PASS"
  exit 0
}
puts "check utilization $level: FAIL"
foreach problem $problems {
  puts "FAIL utilization $level: $problem"
}
exit 1
