# Completes the supply pins of the top's abstract LEF.
# environment: LEF_IN (write_abstract_lef's view), LEF_OUT, DEF (the top's
# routed layout), PORT_VIEWS (the folder of drd_port.lef)
#
# write_abstract_lef gives VDD and VSS only the top's own TopMetal1 straps:
# the pieces in the south band and the north strip, and the straps in the
# margins and channels. Over each partition the straps are the partition's
# own, joined to the top's on the same tracks (flow/scripts/pdn_join.tcl),
# and the abstract covers them with its TopMetal1 obstruction, so a chip's
# grid could not land on them there. Sign-off fed the partitions at those
# crossings (signoff/drd_port.toml). Here each supply pin gets every
# TopMetal1 shape of its net: the top's special wires, the joins and the
# partitions' strap pins where each copy stands, merged along each track.
source scripts/handoff_libs.tcl

foreach lef [handoff_lefs drd_top $::env(PORT_VIEWS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]

proc shapes_of {net_name} {
  global block tm1
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $tm1} continue
      lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net_name} continue
    foreach bpin [$bterm getBPins] {
      foreach b [$bpin getBoxes] {
        if {[$b getTechLayer] ne $tm1} continue
        lappend found [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "drd_port"} continue
    if {[$inst getOrient] ne "R0"} { error "[$inst getName] is turned [$inst getOrient]" }
    lassign [$inst getLocation] x y
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $tm1} continue
        lappend found [list [expr {$x + [$geometry xMin]}] [expr {$y + [$geometry yMin]}] \
          [expr {$x + [$geometry xMax]}] [expr {$y + [$geometry yMax]}]]
      }
    }
  }
  return $found
}

# shapes on one track (the same x extent) that touch or overlap are merged
proc merged {shapes} {
  set tracks {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    dict lappend tracks "$x0 $x1" [list $y0 $y1]
  }
  set result {}
  dict for {track spans} $tracks {
    lassign $track x0 x1
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      lassign $span y0 y1
      if {$y0 <= $high} {
        set high [expr {max($high, $y1)}]
      } else {
        lappend result [list $x0 $low $x1 $high]
        lassign $span low high
      }
    }
    lappend result [list $x0 $low $x1 $high]
  }
  lsort -integer -index 0 $result
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

set channel [open $::env(LEF_IN)]
set lines [split [read $channel] "\n"]
close $channel

set out {}
set pin ""
set skipping 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} {
    set pin ""
  }
  if {$pin in {VDD VSS}} {
    if {[regexp {^\s*PORT\s*$} $line]} {
      if {![info exists written($pin)]} {
        set written($pin) [merged [shapes_of $pin]]
        lappend out $line "      LAYER TopMetal1 ;"
        foreach shape $written($pin) {
          lassign $shape x0 y0 x1 y1
          lappend out "        RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
        }
        lappend out "    END"
      }
      set skipping 1
      continue
    }
    if {$skipping} {
      if {[regexp {^\s*END\s*$} $line]} { set skipping 0 }
      continue
    }
  }
  lappend out $line
}
foreach pin {VDD VSS} {
  if {![info exists written($pin)]} { error "$::env(LEF_IN) has no PORT of PIN $pin" }
  set die_top [[$block getDieArea] yMax]
  set full [llength [lmap shape $written($pin) { if {[lindex $shape 1] > 0 || [lindex $shape 3] < $die_top} continue; set shape }]]
  puts "handoff_top_lef $pin: [llength $written($pin)] TopMetal1 shapes, $full of them the die's full height"
}
set channel [open $::env(LEF_OUT) w]
puts -nonewline $channel [join $out "\n"]
close $channel
