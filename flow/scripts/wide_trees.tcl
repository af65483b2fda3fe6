# scan_en as a tree of fanout 8 (specification, section "Area"). Placement
# buffers it a few sinks at a time, as any net, 14 levels deep at the top.
# Every repeater below it is removed and the sinks are grouped by place in
# eights, the kit's fanout limit, each group behind one buffer at its
# centre, level by level up to the port. A sink that the old tree fed
# through an odd number of inverters gets its own tree below an inverter.
# Repair then mends the slew of the upper levels' long wires.
# the flow sources its hooks inside a proc, so the procs' settings are global
set block [ord::get_db_block]
set db [ord::get_db]
set ::wide_block $block
set ::wide_limit 8
set ::wide_leaf [$db findMaster sg13g2_buf_1]
set ::wide_upper [$db findMaster sg13g2_buf_2]
set inverter_master [$db findMaster sg13g2_inv_2]

proc repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}
proc inverting {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
proc centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the sinks below a net through its repeaters, with their parity, and the
# repeaters and inner nets
proc collect {root} {
  set sinks {}
  set repeaters {}
  set nets {}
  set todo [list [list $root 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [repeater $inst] && ![string match spare_* [$inst getName]]} {
        set out [output_iterm $inst]
        lappend repeaters $inst
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend todo [list [$out getNet] [expr {$parity ^ [inverting $inst]}]]
        }
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  list $sinks $repeaters $nets
}

# groups of at most $limit items by place: split along the wider side so
# that every group but the last holds exactly $limit
proc split_groups {items} {
  if {[llength $items] <= $::wide_limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set groups [expr {([llength $items] + $::wide_limit - 1) / $::wide_limit}]
  set left [expr {($groups / 2) * $::wide_limit}]
  concat [split_groups [lrange $items 0 [expr {$left - 1}]]] [split_groups [lrange $items $left end]]
}

# builds a tree under the net $top for items {iterm x y}; returns the count
# of buffers
proc build {top items tag} {
  set count 0
  set level 0
  while {[llength $items] > $::wide_limit} {
    incr level
    set next {}
    set master [expr {$level == 1 ? $::wide_leaf : $::wide_upper}]
    foreach group [split_groups $items] {
      set name wide_${tag}_${level}_$count
      set buffer [odb::dbInst_create $::wide_block $master $name]
      set net [odb::dbNet_create $::wide_block ${name}_net]
      [output_iterm $buffer] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [input_iterm $buffer] $x $y]
      incr count
    }
    set items $next
  }
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $top
  }
  return $count
}

set roots {}
foreach name $::env(WIDE_TREE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 983 "no net $name for a tree of fanout 8"
  }
  lappend roots $net
}

foreach root $roots {
  lassign [collect $root] sinks repeaters nets
  set name [$root getName]
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  set old [llength $repeaters]
  # take the old tree out, keeping every sink's parity
  set items {0 {} 1 {}}
  foreach sink $sinks {
    lassign $sink iterm parity
    lassign [centre $iterm] x y
    $iterm disconnect
    dict lappend items $parity [list $iterm $x $y]
  }
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  set count [build $root [dict get $items 0] $tag]
  set inverted [dict get $items 1]
  if {[llength $inverted]} {
    # the inverted sinks: one inverter at their centre, their own tree below it
    set sum_x 0
    set sum_y 0
    foreach item $inverted {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set inverter [odb::dbInst_create $block $inverter_master wide_${tag}_inverter]
    set net [odb::dbNet_create $block wide_${tag}_inverted]
    [input_iterm $inverter] connect $root
    [output_iterm $inverter] connect $net
    $inverter setLocation [expr {$sum_x / [llength $inverted]}] [expr {$sum_y / [llength $inverted]}]
    $inverter setPlacementStatus PLACED
    incr count [expr {[build $net $inverted ${tag}_n] + 1}]
  }
  utl::info FLW 982 [format "wide net %s: %d sinks (%d inverted), %d repeaters replaced by %d" \
    $name [llength $sinks] [llength $inverted] $old $count]
}

