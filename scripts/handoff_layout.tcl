# The placing facts of the routed top for the chip team, and the trunk plan.
# environment: DEF (the top's routed layout), PORT_VIEWS (the folder of
# drd_port.lef), POWER and PORT_POWER (the sign-off configurations of the
# top and the partition, whose [power] sources sign-off fed), FLOORPLAN and
# TRUNK (the two files to write), COMMIT
#
# FLOORPLAN: outline, partitions and SRAMs, pin groups by side and layer,
# the TopMetal1 strap grid of the top and the partitions, shapes on
# TopMetal2, and the rows where sign-off fed the grid, each point checked to
# stand on a strap of its net. TRUNK: the lclk trunk's cells and nets.
source scripts/handoff_libs.tcl

foreach lef [handoff_lefs drd_top $::env(PORT_VIEWS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc um2 {dbu} { format %.2f [um $dbu] }
proc box {b} { format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [$die xMax]
set die_h [$die yMax]
set problems {}

set out [open $::env(FLOORPLAN) w]
puts $out "# drd_top placing facts, from the routed layout [file tail $::env(DEF)], $::env(COMMIT)"
puts $out "# lengths in um, origin at the die's south-west corner, as in the LEF view"
puts $out ""
puts $out "die      [um2 [$die dx]] x [um2 [$die dy]]"
puts $out "core     [box $core]"

# partitions and SRAMs
puts $out ""
puts $out [format "%-34s %-32s %-6s %s" instance master orient "placed box"]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  puts $out [format "%-34s %-32s %-6s %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box [$inst getBBox]]]
}

# pin groups: a bus, or a name without its index, with its side, layers and
# span along the edge
proc side_of {b} {
  global die_w die_h
  if {[$b yMin] <= 0} { return south }
  if {[$b yMax] >= $die_h} { return north }
  if {[$b xMin] <= 0} { return west }
  if {[$b xMax] >= $die_w} { return east }
  return inside
}
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[\d+\]$} [$bterm getName] {} group
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      set side [side_of $b]
      set along [expr {$side in {south north} ? ([$b xMin] + [$b xMax]) / 2 : ([$b yMin] + [$b yMax]) / 2}]
      dict lappend groups $group [list [$bterm getIoType] $side [[$b getTechLayer] getName] $along [$bterm getName]]
    }
  }
}
puts $out ""
puts $out [format "%-22s %5s %-7s %-6s %-14s %s" "pin group" pins dir side layers "span along the edge"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set shapes [dict get $groups $group]
  set names [lsort -unique [lmap s $shapes { lindex $s 4 }]]
  set dirs [lsort -unique [lmap s $shapes { string tolower [lindex $s 0] }]]
  set sides [lsort -unique [lmap s $shapes { lindex $s 1 }]]
  set layers [lsort -unique [lmap s $shapes { lindex $s 2 }]]
  set alongs [lmap s $shapes { lindex $s 3 }]
  if {"inside" in $sides} { lappend problems "pin group $group has a pin off the die's edge" }
  puts $out [format "%-22s %5d %-7s %-6s %-14s %.2f to %.2f" $group [llength $names] [join $dirs ,] [join $sides ,] \
    [join $layers ,] [um [tcl::mathfunc::min {*}$alongs]] [um [tcl::mathfunc::max {*}$alongs]]]
}

# TopMetal1 straps: the top's own special wires, and the partitions' strap
# pins where each copy stands
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $tm1 || [$wire getDY] < [$wire getDX]} continue
      lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax] top]
    }
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "drd_port"} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { error "[$inst getName] is turned $orient" }
    set placed [$inst getBBox]
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $tm1} continue
          lassign [list [$geometry xMin] [$geometry xMax] [$geometry yMin] [$geometry yMax]] x0 x1 y0 y1
          if {$orient in {MY R180}} { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
          if {$orient in {MX R180}} { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
          if {$y1 - $y0 < $x1 - $x0} continue
          lappend straps [list [expr {[$placed xMin] + $x0}] [expr {[$placed xMin] + $x1}] \
            [expr {[$placed yMin] + $y0}] [expr {[$placed yMin] + $y1}] [$inst getName]]
        }
      }
    }
  }
  dict set all_straps $net $straps
  # one line for each strap position, with the extents that stand on it
  set columns {}
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1 owner
    dict lappend columns "$x0 $x1" [list $y0 $y1]
  }
  set centres [lsort -real [lmap key [dict keys $columns] { expr {([lindex $key 0] + [lindex $key 1]) / 2.0} }]]
  set widths [lsort -unique [lmap key [dict keys $columns] { um2 [expr {[lindex $key 1] - [lindex $key 0]}] }]]
  set pitches {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { dict incr pitches [um2 [expr {$b - $a}]] }
  puts $out ""
  puts $out "TopMetal1 $net straps: [llength $centres] positions, width [join $widths ,], first at x = [um2 [lindex $centres 0]], last at x = [um2 [lindex $centres end]]"
  dict for {pitch count} $pitches {
    puts $out "  pitch $pitch um between $count neighbours"
  }
  set full 0
  dict for {key extents} $columns {
    set low [tcl::mathfunc::min {*}[lmap e $extents { lindex $e 0 }]]
    set high [tcl::mathfunc::max {*}[lmap e $extents { lindex $e 1 }]]
    if {$low <= [$core yMin] && $high >= [$core yMax]} { incr full }
  }
  puts $out "  $full of [llength $centres] positions run the core's full height (top straps and partition straps joined)"
}

# the top leaves TopMetal2 to the chip
set on_tm2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $tm2} { incr on_tm2 }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] && [$decoder getLayer] eq $tm2} {
        incr on_tm2
        break
      }
    }
  }
}
puts $out ""
puts $out "TopMetal2: $on_tm2 shapes or wires of the block"
if {$on_tm2} { lappend problems "the block has $on_tm2 shapes on TopMetal2" }

# where sign-off fed the grid: the [power] sources of the top's
# configuration, and those of the partition's, which its own run fed, at
# each copy's place; each point must stand on a strap of its net, and the
# partition's rows must be among the top's, so that one set of chip rails
# feeds both analyses
proc sources {file net} {
  set list [source_list $file $net]
  if {$list eq ""} {
    error "no sources.$net in $file or the files it includes"
  }
  lmap {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list] {
    list $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}

# a configuration may keep its [power] section in a file that it includes
proc source_list {file net} {
  set channel [open $file]
  set toml [read $channel]
  close $channel
  if {[regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $toml -> list]} {
    return $list
  }
  if {[regexp -line {^include\s*=\s*(.*)$} $toml -> included]} {
    foreach {- name} [regexp -all -inline {"([^"]+)"} $included] {
      set list [source_list $name $net]
      if {$list ne ""} { return $list }
    }
  }
  return ""
}

proc on_strap {net layer px py} {
  if {$layer ne "TopMetal1"} { return 0 }
  foreach strap [dict get $::all_straps $net] {
    lassign $strap x0 x1 y0 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { return 1 }
  }
  return 0
}
puts $out ""
puts $out "feed rows, where the chip's TopMetal2 rail pairs cross the straps (y above the die's south edge):"
foreach net {VDD VSS} {
  set rows {}
  set off 0
  foreach point [sources $::env(POWER) $net] {
    lassign $point layer px py
    dict incr rows $py
    if {![on_strap $net $layer $px $py]} { incr off }
  }
  foreach y [lsort -integer [dict keys $rows]] {
    puts $out [format "  %s at y = %8.2f: %3d points of %s" $net [um $y] [dict get $rows $y] [file tail $::env(POWER)]]
  }
  if {$off} {
    lappend problems "$off sources of $net in $::env(POWER) stand on no strap of the routed top"
  }
  set port_rows {}
  set port_off 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "drd_port"} continue
    lassign [$inst getLocation] ix iy
    foreach point [sources $::env(PORT_POWER) $net] {
      lassign $point layer px py
      set py [expr {$py + $iy}]
      dict incr port_rows $py
      if {![on_strap $net $layer [expr {$px + $ix}] $py]} { incr port_off }
    }
  }
  foreach y [lsort -integer [dict keys $port_rows]] {
    set shared [expr {[dict exists $rows $y] ? "a row of both" : "NOT A ROW OF THE TOP"}]
    puts $out [format "  %s at y = %8.2f: %3d points of %s in the four copies, %s" $net [um $y] \
      [dict get $port_rows $y] [file tail $::env(PORT_POWER)] $shared]
    if {![dict exists $rows $y]} {
      lappend problems "the partition's feed row at y = [um $y] is not among the top's"
    }
  }
  if {$port_off} {
    lappend problems "$port_off sources of $net in $::env(PORT_POWER), at the copies' places, stand on no strap"
  }
}
close $out

# the trunk plan: its cells and nets as placed and routed
set out [open $::env(TRUNK) w]
puts $out "# drd_top lclk trunk as routed, from [file tail $::env(DEF)], $::env(COMMIT)"
puts $out "# built by flow/scripts/trunk.tcl; locations in um (cell origin), arrival and"
puts $out "# gating checks per corner in drd_top.trunk_CORNER.txt"
puts $out ""
puts $out [format "%-24s %-16s %-7s %10s %10s  %s" cell master placed x y orient]
set trunk_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match lclk_trunk_* $name] || [string match lclk_tap_* $name]
      || [string match sg13g2_slgcp* $master] || [string match sg13g2_mux2* $master]
         && [lsearch -glob [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }] *clk*] >= 0} {
    lappend trunk_cells $inst
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_cells] {
  lassign [$inst getLocation] x y
  puts $out [format "%-24s %-16s %-7s %10.2f %10.2f  %s" [$inst getName] [[$inst getMaster] getName] \
    [string tolower [$inst getPlacementStatus]] [um $x] [um $y] [$inst getOrient]]
}
puts $out ""
puts $out [format "%-22s %-10s %-28s %s" net rule driver "loads, routed length by layer (um)"]
# the net into the root buffer, and every net that a trunk buffer drives
set trunk_nets {}
set root [$block findInst lclk_trunk_root]
if {$root eq "NULL"} {
  lappend problems "no lclk_trunk_root in the layout"
} else {
  lappend trunk_nets [[$root findITerm A] getNet]
}
foreach inst $trunk_cells {
  if {![string match lclk_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend trunk_nets [$iterm getNet] }
  }
}
foreach net [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_nets] {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { set driver $label } else { lappend loads $label }
  }
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in $points} {
        lassign [$decoder getPoint] x y
        if {$last ne "" && [lindex $last 2] eq [[$decoder getLayer] getName]} {
          dict incr lengths [lindex $last 2] [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y [[$decoder getLayer] getName]]
      } elseif {$op in $starts} {
        set last ""
      }
    }
  }
  set routed [join [lmap {layer length} $lengths { format "%s %.0f" $layer [um $length] }] ", "]
  puts $out [format "%-22s %-10s %-28s %d: %s; %s" $name [expr {$rule eq "NULL" ? "default" : [$rule getName]}] \
    $driver [llength $loads] [join [lrange $loads 0 3] " "][expr {[llength $loads] > 4 ? " ..." : ""}] $routed]
}
close $out

if {[llength $problems]} {
  foreach problem $problems { puts "FAIL handoff_layout: $problem" }
  exit 1
}
puts "handoff_layout: [file tail $::env(FLOORPLAN)], [file tail $::env(TRUNK)]"
