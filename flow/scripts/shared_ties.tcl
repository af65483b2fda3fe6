# ties shared by up to TIE_SHARE neighbouring SRAM pins that function never
# reads (specification, section "Area"). Placement repair gives each SRAM
# pin a tie of its own and splits a shared one, so the shared nets are kept
# whole. A glitch on them is harmless: the SRAM ignores its BIST buses while
# BIST is off, and the data and mask of a port that never writes. Only the
# SRAMs of TIE_SHARE_MACROS share ties.
set block [ord::get_db_block]
set share $::env(TIE_SHARE)
set patterns $::env(TIE_SHARE_PINS)

proc tie_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tielo* $master]} { return lo }
  if {[string match sg13g2_tiehi* $master]} { return hi }
  return ""
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set removed 0
set kept 0
set macros {}
foreach name $::env(TIE_SHARE_MACROS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "no SRAM $name to share ties at"
  }
  lappend macros $inst
}
foreach macro $macros {
  # constant pins of this SRAM whose tie serves this pin alone
  set pins {lo {} hi {}}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set shared 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} { set shared 1 }
    }
    if {!$shared} continue
    set driver NULL
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]]} continue
    set kind [tie_kind $driver]
    if {$kind eq "" || [string match spare_* [$driver getName]]} continue
    lassign [pin_centre $iterm] x y
    dict lappend pins $kind [list $x $y $iterm $driver $net]
  }
  foreach kind {lo hi} {
    set list [dict get $pins $kind]
    if {[llength $list] < 2} continue
    # along the pin edge: by x on a horizontal edge, by y on a vertical one
    set xs [lmap p $list { lindex $p 0 }]
    set ys [lmap p $list { lindex $p 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set list [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $list]

    # neighbours along the edge never share a tie: joined by a wire along
    # the pin column, two of them left Metal2 notches against the pins
    set groups {}
    foreach parity {0 1} {
      set alternate {}
      for {set i $parity} {$i < [llength $list]} {incr i 2} {
        lappend alternate [lindex $list $i]
      }
      for {set i 0} {$i < [llength $alternate]} {incr i $share} {
        lappend groups [lrange $alternate $i [expr {$i + $share - 1}]]
      }
    }
    foreach group $groups {
      if {[llength $group] < 2} continue
      lassign [lindex $group 0] - - - tie net
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign $pin - - iterm driver old
        lassign [$driver getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$driver eq $tie} continue
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed
      }
      $net setDoNotTouch 1

      # the tie stands where the placer put the group's ties, on average
      set n [llength $group]
      $tie setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
      $tie setPlacementStatus PLACED
      incr kept
    }
  }
}
utl::info FLW 981 "shared ties at SRAM pins: $kept ties serve the SRAMs' constant pins, $removed ties removed"
