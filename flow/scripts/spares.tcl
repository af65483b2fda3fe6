source [file join [file dirname [info script]] spare_kinds.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set site [ord::microns_to_dbu 0.48]
set halo [ord::microns_to_dbu [expr {[info exists ::env(SPARE_HALO)] ? $::env(SPARE_HALO) : 20.0}]]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [ord::microns_to_dbu $pitch_x]
set pitch_y [ord::microns_to_dbu $pitch_y]

# the region: the core less the macros and their halos. At the top it
# starts above the partitions, because the south band and the channels hold
# only the partitions' port buffers and repeaters, whose changes are made
# inside a partition
set region_y0 [$core yMin]
set ::spare_blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[info exists ::env(SPARE_ABOVE_BLOCKS)] && $::env(SPARE_ABOVE_BLOCKS) && ![string match RM_* [$master getName]]} {
    set region_y0 [expr {max($region_y0, [$box yMax] + $halo)}]
  }
}
# cells stand on whole rows of the core
set region_y0 [expr {[$core yMin] + (($region_y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]

proc is_blocked {x y} {
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# the nearest point in the region and out of the macros and halos, searched
# on a 10 um lattice in rings of growing Manhattan distance, or "" if none
# lies within 500 um
proc free_point {x y} {
  upvar core core region_y0 region_y0 row_height row_height
  set step [ord::microns_to_dbu 10.0]
  set y0 [expr {$region_y0 + $row_height}]
  set y1 [expr {[$core yMax] - 2 * $row_height}]
  for {set d 0} {$d <= 50} {incr d} {
    for {set i [expr {-$d}]} {$i <= $d} {incr i} {
      set dx [expr {$i * $step}]
      set dy [expr {($d - abs($i)) * $step}]
      foreach candidate [list [list [expr {$x + $dx}] [expr {$y - $dy}]] [list [expr {$x + $dx}] [expr {$y + $dy}]]] {
        lassign $candidate cx cy
        if {$cx < [$core xMin] + $step || $cx > [$core xMax] - $step || $cy < $y0 || $cy > $y1} continue
        if {![is_blocked $cx $cy]} { return $candidate }
      }
    }
  }
  return ""
}

proc is_flop {inst} {
  expr {[string match sg13g2_*df* [[$inst getMaster] getName]] && [spare_cluster_of [$inst getName]] eq ""}
}

# register positions of each control unit, and k-means centres over them,
# started from the registers at even steps along x
proc centres {points count} {
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $points [expr {int(($i + 0.5) * [llength $points] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    }
    set next {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy n
      lappend next [expr {$n ? [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]] : $centre}]
    }
    if {$next eq $centres} break
    set centres $next
  }
  return $centres
}

set ::functional_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { lappend ::functional_flops $inst }
}

# control clusters: k-means centres of each unit, then the farthest register
# of any unit beyond the bound, until none is. Registers must lie within 85%
# of the bound, to leave room for legalization
set clusters {}
set reach [expr {0.85 * [ord::microns_to_dbu [dict get $::env(SPARE_BOUND) control]]}]
set units {}
foreach {prefix count} $::env(SPARE_CONTROL) {
  set registers {}
  foreach inst $::functional_flops {
    if {[string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] < $count} {
    utl::error FLW 990 "spare clusters: [llength $registers] registers match $prefix, fewer than $count clusters"
  }
  dict set units $prefix $registers
  foreach centre [centres [lmap inst $registers { $inst getLocation }] $count] {
    set point [free_point {*}$centre]
    if {$point eq ""} { utl::error FLW 991 "spare clusters: no free row near the centre of $prefix" }
    # a unit whose registers stand in groups apart can have its centre where
    # none of them is; the cluster's flop clocks from the unit's nearest
    # register, which must then stand within the 60 um that the spare check
    # takes as the cluster's neighbourhood, so the cluster moves to it
    set nearest ""
    set best Inf
    foreach inst $registers {
      lassign [$inst getLocation] rx ry
      set d [expr {abs($rx - [lindex $point 0]) + abs($ry - [lindex $point 1])}]
      if {$d < $best} { set best $d; set nearest $inst }
    }
    if {$best > [ord::microns_to_dbu 40.0]} {
      set point [free_point {*}[$nearest getLocation]]
      if {$point eq ""} { utl::error FLW 991 "spare clusters: no free row near [$nearest getName]" }
    }
    lappend clusters [list control $point $prefix]
  }
}
proc farthest {registers clusters} {
  set worst -1
  set far ""
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set nearest Inf
    foreach cluster $clusters {
      if {[lindex $cluster 0] ne "control"} continue
      lassign [lindex $cluster 1] cx cy
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $worst} { set worst $nearest; set far $inst }
  }
  list $worst $far
}
dict for {prefix registers} $units {
  for {set added 0} {$added < 8} {incr added} {
    lassign [farthest $registers $clusters] worst far
    if {$worst <= $reach} break
    set point [free_point {*}[$far getLocation]]
    if {$point eq ""} { utl::error FLW 991 "spare clusters: no free row near [$far getName]" }
    lappend clusters [list control $point "$prefix bound"]
  }
  lassign [farthest $registers $clusters] worst far
  if {$worst > $reach} {
    utl::error FLW 995 "spare clusters: [$far getName] stays [ord::dbu_to_microns $worst] um from a control cluster"
  }
}
set dropped 0
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
  for {set y [expr {$region_y0 + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set point [free_point $x $y]
    if {$point eq ""} { incr dropped; continue }
    lappend clusters [list basic $point grid]
  }
}

# where the grid's pitch exceeds the basic bound (the top's 600 um along the
# strip), the control clusters cover the rest only where registers stand,
# and cells that later steps add (hold buffers after routing) can land
# beyond every cluster: basic clusters are then added at the farthest logic
# cell of the region beyond 85% of the bound, until none is, as for the
# control bound
if {[info exists ::env(SPARE_BASIC_FILL)] && $::env(SPARE_BASIC_FILL)} {
  set basic_reach [expr {0.85 * [ord::microns_to_dbu [dict get $::env(SPARE_BOUND) basic]]}]
  # the spare check measures the north strip from the partitions' top edge
  set strip_y0 [$core yMin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_* [$master getName]]} {
      set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
    }
  }
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    if {[spare_cluster_of [$inst getName]] ne ""} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $strip_y0} { lappend logic [list $inst $x $y] }
  }
  proc farthest_cell {logic clusters} {
    set worst -1
    set far ""
    foreach item $logic {
      lassign $item inst x y
      set nearest Inf
      foreach cluster $clusters {
        lassign [lindex $cluster 1] cx cy
        set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
      }
      if {$nearest > $worst} { set worst $nearest; set far $item }
    }
    list $worst $far
  }
  for {set added 0} {$added < 8} {incr added} {
    lassign [farthest_cell $logic $clusters] worst far
    if {$worst <= $basic_reach} break
    set point [free_point [lindex $far 1] [lindex $far 2]]
    if {$point eq ""} { utl::error FLW 988 "spare clusters: no free row near [[lindex $far 0] getName]" }
    lappend clusters [list basic $point bound]
  }
  lassign [farthest_cell $logic $clusters] worst far
  if {$worst > $basic_reach} {
    utl::error FLW 989 "spare clusters: [[lindex $far 0] getName] stays [ord::dbu_to_microns $worst] um from a basic cluster"
  }
}

# cells of a cluster in rows of up to 40 um from its centre; the detailed
# placer legalizes them with the rest
set row_width [ord::microns_to_dbu 40.0]
proc place_cells {insts cx cy} {
  upvar core core row_height row_height site site row_width row_width block block
  set x0 [expr {[$core xMin] + (($cx - $row_width / 2 - [$core xMin]) / $site) * $site}]
  set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $row_width))}]
  set y [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
  set x $x0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_height
    }
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $y} { $inst setOrient [$candidate getOrient]; break }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

proc nearest_clock {x y {candidates ""}} {
  if {$candidates eq ""} { set candidates $::functional_flops }
  set best ""
  set best_distance Inf
  foreach inst $candidates {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  set net [[$best findITerm CLK] getNet]
  if {$net eq "NULL"} { utl::error FLW 992 "spare clusters: [$best getName] has no clock net" }

  # the nearest register still picks the region, as the spare check expects; the flop joins it above any leaf gate
  set level [[ord::get_db_block] getName]
  while {1} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || [gate_kind $level $gate] ne "leaf"} break
    set net [[$gate findITerm CLK] getNet]
    if {$net eq "NULL"} { utl::error FLW 996 "spare clusters: leaf gate [$gate getName] has no clock net" }
  }
  return $net
}

set counts {basic 0 control 0}
set cells 0
set ties 0
foreach cluster $clusters {
  lassign $cluster kind point source
  lassign $point cx cy
  set name [format "%s%02d" [string index $kind 0] [dict get $counts $kind]]
  dict incr counts $kind
  set insts {}
  foreach {master count} [dict get $::spare_kinds $kind] {
    for {set i 0} {$i < $count} {incr i} {
      set cell [regsub {^sg13g2_} $master ""]
      lappend insts [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${cell}_$i]
    }
  }
  # inputs: RESET_B high, the rest low. A flop clocks from the branch of the
  # unit's register nearest to the cluster, above any leaf gate, so that the
  # tree builder makes it a sink of its region's tree behind the region's
  # gate alone and a patch sees every edge of the region. It gets no
  # dont_touch, which would stop the tree builder.
  set low {}
  set high {}
  set unit [lindex [split $source] 0]
  set clock [nearest_clock $cx $cy [expr {$kind eq "control" ? [dict get $units $unit] : ""}]]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      switch -- [$mterm getName] {
        RESET_B { lappend high $iterm }
        CLK { $iterm connect $clock }
        default { lappend low $iterm }
      }
    }
  }
  set tie_insts {}
  foreach {pins master pin tag} [list $low sg13g2_tielo L_LO lo $high sg13g2_tiehi L_HI hi] {
    for {set i 0} {$i * $::spare_tie_fanout < [llength $pins]} {incr i} {
      set tie [odb::dbInst_create $block [$db findMaster $master] spare_${name}_[regsub {^sg13g2_} $master ""]_$i]
      set net [odb::dbNet_create $block spare_${name}_${tag}_$i]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr {$i * $::spare_tie_fanout}] [expr {($i + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend tie_insts $tie
      incr ties
    }
  }
  foreach inst [concat $insts $tie_insts] {
    if {[[$inst getMaster] getName] ne $::spare_flop} { $inst setDoNotTouch 1 }
  }
  place_cells [concat $tie_insts $insts] $cx $cy
  incr cells [llength $insts]
  utl::info FLW 993 [format "spare cluster %s (%s, %s) at %.1f %.1f um: %d cells, %d ties, flops on %s" \
    $name $kind $source [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [llength $insts] [llength $tie_insts] [$clock getName]]
}
# supplies of the new cells, by the grid's global connection rules
global_connect
utl::info FLW 994 [format "spare clusters: %d control, %d basic (%d grid points dropped in macros), %d cells, %d ties" \
  [dict get $counts control] [dict get $counts basic] $dropped $cells $ties]
