# environment: LEVEL, DEF, MACROS (whose LEFs are read)
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set site 0.48
set row 3.78
set strap_pitch 62.32
set partition_pitch 747.84
set channel_width 16.56
set west_margin 39.36
set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "check $name: PASS"
    return
  }
  puts "check $name: FAIL"
  foreach problem [lrange $problems 0 14] {
    puts "FAIL $name: $problem"
  }
  if {[llength $problems] > 15} {
    puts "FAIL $name: [expr {[llength $problems] - 15}] more"
  }
  incr ::failures
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }
proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  expr {abs($steps - round($steps)) < 1e-3}
}
proc phase {value pitch} {
  set rest [expr {fmod($value, $pitch)}]
  expr {$rest < 0 ? $rest + $pitch : $rest}
}

# flow settings, as the level's configuration states them
proc setting {name {level ""}} {
  if {$level eq ""} { set level $::level }
  set channel [open flow/$level/config.mk]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "flow/$level/config.mk sets no $name"
  }
  string trim $value
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
if {$level eq "drd_top"} {
  read_lef build/drd_port/abstract/drd_port.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

proc box {inst} {
  set bbox [$inst getBBox]
  list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}
proc master_of {inst} { [$inst getMaster] getName }
proc is_flop {inst} { string match sg13g2_*df* [master_of $inst] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate|antenna)} [master_of $inst] }
proc area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# halo of an SRAM: 20 um on its pin side, which its orientation gives, and
# 10 um on the others
proc halo_box {inst} {
  lassign [box $inst] x0 y0 x1 y1
  if {![string match RM_IHPSG13_* [master_of $inst]]} {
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
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}
proc clipped {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  list [expr {max($ix0, $ox0)}] [expr {max($iy0, $oy0)}] [expr {min($ix1, $ox1)}] [expr {min($iy1, $oy1)}]
}

# cell area over a region less the macros and their halos in it
proc utilization {region insts} {
  lassign $region x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $::macros {
    set free [expr {$free - [overlap [clipped [halo_box $macro] $::core_box] $region]}]
  }
  set used 0.0
  foreach inst $insts {
    set used [expr {$used + [overlap [box $inst] $region]}]
  }
  expr {$free > 0 ? 100.0 * $used / $free : 1e9}
}
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]

# pin side of a port: south, north, west or east
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    set bbox [$bpin getBBox]
    set x [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2}]
    set y [expr {([um [$bbox yMin]] + [um [$bbox yMax]]) / 2}]
    if {$y < 1.0} {
      lappend sides [list south $x]
    } elseif {$y > $::die_height - 1.0} {
      lappend sides [list north $x]
    } elseif {$x < 1.0} {
      lappend sides [list west $y]
    } else {
      lappend sides [list east $y]
    }
  }
  return $sides
}
proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
  }
  lsort -unique $layers
}

# clock source port, through the function input of a clock multiplexer
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $inst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[string match sg13g2_mux2* $master]} {
        set next [[$inst findITerm A0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# loads through buffers and inverters: {pin instance inversions}, or
# {port name inversions} for an output port
proc fanout {net} {
  set found {}
  set queue [list [list $net 0]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $inst]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[regexp {^sg13g2_inv} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst $inversions]
      }
    }
  }
  return $found
}

# the next element of a scan chain: a scan data pin, a partition's scan
# input or a scan output port
proc scan_sinks {net} {
  set found {}
  foreach load [fanout $net] {
    lassign $load pin what inversions
    if {$pin eq "SCD"} {
      lappend found [list flop $what $inversions]
    } elseif {$pin eq "port"} {
      if {[string match scan_out* $what]} { lappend found [list port $what $inversions] }
    } elseif {[[$what getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
      lappend found [list partition [list $what $pin] $inversions]
    }
  }
  return $found
}

# chain lengths of the partition, traced in the DEF of its placement from
# each scan input through buffers and inverters to its scan output
proc partition_chains {def} {
  if {![file exists $def]} {
    error "no partition placement $def"
  }
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nCOMPONENTS [^\n]*\n(.*?)\nEND COMPONENTS} $text -> components]
      || ![regexp {\nNETS [^\n]*\n(.*?)\nEND NETS} $text -> nets]} {
    error "$def has no components or nets"
  }
  set masters {}
  foreach {match inst master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components] {
    dict set masters $inst $master
  }
  set pins {}
  set net_of {}
  foreach {match net body} [regexp -all -inline {\n\s*- (\S+)([^;]*);} "\n$nets"] {
    foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [lindex [split $body +] 0]] {
      dict lappend pins $net [list $inst $pin]
      dict set net_of "$inst $pin" $net
    }
  }

  set lengths {}
  for {set chain 0} {[dict exists $net_of "PIN scan_in\[$chain\]"]} {incr chain} {
    set net [dict get $net_of "PIN scan_in\[$chain\]"]
    set length 0
    set next ""
    while {$length <= [dict size $masters]} {
      set queue [list $net]
      set found {}
      while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach connection [dict get $pins $current] {
          lassign $connection inst pin
          if {$inst eq "PIN"} {
            if {[string match scan_out* $pin]} { lappend found $pin }
            continue
          }
          set master [dict get $masters $inst]
          if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found $inst
          } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
            lappend queue [dict get $net_of "$inst X"]
          } elseif {[string match sg13g2_inv* $master] && $pin eq "A"} {
            lappend queue [dict get $net_of "$inst Y"]
          }
        }
      }
      if {[llength $found] != 1} {
        error "$def: chain $chain has [llength $found] scan loads after $length flops"
      }
      set next [lindex $found 0]
      if {[string match scan_out* $next]} break
      incr length
      set net [dict get $net_of "$next Q"]
    }
    if {$next ne "scan_out\[$chain\]"} {
      error "$def: chain $chain ends at $next"
    }
    lappend lengths $length
  }
  if {[llength $lengths] == 0} {
    error "$def has no scan input"
  }
  return $lengths
}

# chains as the configuration lists them: {chain clock partition index},
# where a chain through a partition names it and its chain there
proc chain_list {chains {partition ""} {offset 0}} {
  set list {}
  foreach {clock first count} $chains {
    for {set index $first} {$index < $first + $count} {incr index} {
      lappend list [list [expr {$offset + $index}] $clock $partition $index]
    }
  }
  return $list
}

# scan chains: each partition's chain with the top's flops in front of it
# counts as one, and no chain of a clock may be more than 10% over the
# clock's mean
proc check_chains {chains {inside {}}} {
  set block [ord::get_db_block]
  set problems {}
  set seen {}
  set lengths {}
  foreach spec [lsort -integer -index 0 $chains] {
    lassign $spec chain clock partition index
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      lappend problems "no port scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set own 0
    set last ""
    set entered ""
    set ended 0
    while {$length < 100000} {
      set after [expr {$last ne "" ? [$last getName] : $entered ne "" ? "$entered/scan_out\[$index\]" : "scan_in"}]
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend problems "chain $chain: [llength $sinks] scan sinks after $after"
        break
      }
      lassign [lindex $sinks 0] kind what inversions
      if {$inversions % 2} {
        lappend problems "chain $chain: odd inversions after $after"
      }
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at $what"
        }
        set ended 1
        break
      }
      if {$kind eq "partition"} {
        lassign $what inst pin
        if {[$inst getName] ne $partition || $pin ne "scan_in\[$index\]" || $entered ne ""} {
          lappend problems "chain $chain enters [$inst getName]/$pin"
          break
        }
        if {$last ne "" && [string match *stage1* [$last getName]]} {
          lappend problems "chain $chain leaves the top on the synchronizer stage [$last getName]"
        }
        if {[llength $inside] <= $index} {
          lappend problems "chain $chain: no length of $partition chain $index"
          break
        }
        set entered $partition
        incr length [lindex $inside $index]
        set last ""
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        if {$net eq "NULL"} {
          lappend problems "chain $chain: $partition/scan_out\[$index\] is open"
          break
        }
        continue
      }
      if {[dict exists $seen $what]} {
        lappend problems "chain $chain: [$what getName] is on two chains"
        break
      }
      dict set seen $what 1
      set root [clock_root [[$what findITerm CLK] getNet]]
      if {$root ne $clock} {
        lappend problems "chain $chain: [$what getName] is clocked from '$root', not $clock"
      }
      incr length
      incr own
      set last $what
      set net [[$what findITerm Q] getNet]
    }
    if {$ended && $last ne "" && [string match *stage1* [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$partition ne "" && $entered eq ""} {
      lappend problems "chain $chain does not pass $partition"
    }
    dict lappend lengths $clock $length
    if {$partition eq ""} {
      puts [format "chain %d %s %d flops" $chain $clock $length]
    } else {
      puts [format "chain %d %s %d flops, %d in front of %s" $chain $clock $length $own $partition]
    }
  }
  # spare flops (spare_<cluster>_dfrbpq_<n>) are plain flops on no chain:
  # their D is tied and their Q open until a metal change uses one
  # (specification, section "Spare cells"); the spare check holds them
  set scan_flops 0
  set spare_flops 0
  foreach inst $::cells {
    if {[string match sg13g2_sdf* [master_of $inst]]} {
      incr scan_flops
      if {![dict exists $seen $inst]} {
        lappend problems "[$inst getName] is on no chain"
      }
    } elseif {[is_flop $inst] && [regexp {^spare_[bc][0-9]+_dfrbpq_1_[0-9]+$} [$inst getName]] && ![dict exists $seen $inst]} {
      incr spare_flops
    } elseif {[is_flop $inst]} {
      lappend problems "[$inst getName] is no scan flop"
    }
  }
  puts "chains: $spare_flops spare flops left off the chains"
  dict for {clock counts} $lengths {
    if {[llength $counts] < 2} continue
    set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    set longest [tcl::mathfunc::max {*}$counts]
    set over [expr {$mean > 0 ? 100.0 * ($longest / $mean - 1) : 0.0}]
    puts [format "chains %s: %d, mean %.1f, longest %d, %.1f%% over the mean" $clock [llength $counts] $mean $longest $over]
    if {$longest > 1.1 * $mean} {
      lappend problems [format "longest %s chain of %d flops is %.1f%% over the mean of %.1f" $clock $longest $over $mean]
    }
  }
  if {$scan_flops == 0} {
    lappend problems "no scan flop"
  }
  return $problems
}

# scan_en tree
proc check_scan_enable {} {
  set block [ord::get_db_block]
  set problems {}
  set reached 0
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    return [list "no port scan_en"]
  }
  foreach load [fanout [$bterm getNet]] {
    lassign $load pin inst inversions
    if {$pin eq "SCE" && $inversions % 2 == 0} {
      incr reached
    } elseif {$pin eq "SCE"} {
      lappend problems "[$inst getName] gets scan_en inverted"
    } elseif {$pin eq "scan_en" && [master_of $inst] eq "drd_port"} {
      continue
    } elseif {$pin ne "port"} {
      lappend problems "scan_en reaches [$inst getName]/$pin"
    }
  }
  foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 8 && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [master_of [$iterm getInst]] }
      }
      if {[regexp {^sg13g2_(buf|inv)} $driver] || [llength [$net getBTerms]]} {
        foreach load [fanout $net] {
          if {[lindex $load 0] eq "SCE"} {
            lappend problems "[$net getName] of the scan_en tree drives $loads loads"
            break
          }
        }
      }
    }
  }
  set scan_enables 0
  foreach inst $::cells {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} { incr scan_enables }
  }
  if {$reached != $scan_enables} {
    lappend problems "scan_en reaches $reached of $scan_enables scan enables"
  }
  return $problems
}

# straps on the shared pitch and phase, within the given x spans: the grid
# adds straps of its own in the top's channels and margins
proc check_straps {phase {spans {}}} {
  set block [ord::get_db_block]
  set problems {}
  set straps 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "no net $name"
      continue
    }
    set want [phase [expr {$name eq "VDD" ? $phase : $phase + $::strap_pitch / 2}] $::strap_pitch]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {[$shape getDY] < [$shape getDX]} continue
        set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
        set inside [expr {[llength $spans] == 0}]
        foreach span $spans {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set inside 1 }
        }
        if {!$inside} continue
        incr straps
        if {![near [phase $x $::strap_pitch] $want 0.01]} {
          lappend problems [format "%s strap at x %.2f is off the %.2f um phase" $name $x $want]
        }
      }
    }
  }
  if {$straps == 0} {
    lappend problems "no TopMetal1 straps"
  }
  return $problems
}

# no wire, pin or strap above the level's top layer
proc check_layers {top_signal top_supply} {
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $top_signal] getRoutingLevel]
  set supply_limit [[$tech findLayer $top_supply] getRoutingLevel]
  set block [ord::get_db_block]
  set problems {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach layer [pin_layers $bterm] {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level > ($supply ? $supply_limit : $limit)} {
        lappend problems "pin [$bterm getName] on $layer"
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $supply_limit} {
          lappend problems "[$net getName] has a shape on [$layer getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      foreach layer [lsort -unique [lmap shape [odb::dbWire_getShapes $wire] { [$shape getTechLayer] getName }]] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $limit} {
          lappend problems "[$net getName] is routed on $layer"
        }
      }
    }
  }
  return $problems
}

proc check_keepouts {} {
  set problems {}
  foreach macro $::macros {
    set keepout [halo_box $macro]
    foreach inst $::cells {
      if {[overlap [box $inst] $keepout] > 0} {
        lappend problems "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
  return $problems
}

# every supply pin of an SRAM, each Metal4 shape of it, has a via of its net
# on it: pdngen places one only where a strap crosses the pin, and the IR
# analysis does not see a pin that the macro feeds from inside
proc placed_box {inst rect} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign $rect x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    MX { set corners [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
    R90 { set corners [list [expr {$height - $y1}] $x0 [expr {$height - $y0}] $x1] }
    R270 { set corners [list $y0 [expr {$width - $x1}] $y1 [expr {$width - $x0}]] }
    default { return {} }
  }
  lassign $corners cx0 cy0 cx1 cy1
  list [um [expr {$x + $cx0}]] [um [expr {$y + $cy0}]] [um [expr {$x + $cx1}]] [um [expr {$y + $cy1}]]
}

proc check_sram_supplies {} {
  set problems {}
  foreach macro $::macros {
    if {![string match RM_IHPSG13_* [master_of $macro]]} continue
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$macro getName]/[$mterm getName] is not connected"
        continue
      }
      set vias {}
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} continue
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getBottomLayer] getName] ne "Metal4"} continue
          lappend vias [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
      }
      set open 0
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
          incr shapes
          set pin [placed_box $macro [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
          if {$pin eq ""} {
            lappend problems "[$macro getName] is [$macro getOrient], which the check does not read"
            return $problems
          }
          set joined 0
          foreach via $vias {
            if {[overlap $via $pin] > 0} { set joined 1; break }
          }
          if {!$joined} { incr open }
        }
      }
      if {$shapes == 0} {
        lappend problems "[$macro getName]/[$mterm getName] has no Metal4 shape"
      } elseif {$open} {
        lappend problems "[$macro getName]/[$mterm getName]: $open of $shapes Metal4 shapes have no via"
      }
    }
  }
  return $problems
}

proc report_region {name region insts} {
  set value [utilization $region $insts]
  puts [format "region %s utilization %.1f%%" $name $value]
  return $value
}

# planned routed cell area over the free core, which sized the outline:
# the synthesized area grows by 1.20 in the partition and 1.41 in the top
# (Ashore-DRD timing budgets, section "Outlines").
# A miss may stand in the pending list with its reason while the outline is
# kept for the chip's floorplan, and is then reported as listed. A row whose
# level is within tolerance must go.
proc outline_sizing {free growth region} {
  set report [expr {[info exists ::env(SYNTH_CELLS)] ? $::env(SYNTH_CELLS) : "build/$::level/synth/cells.txt"}]
  if {![file exists $report]} {
    return [list "no synthesis report $report"]
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^cell_area_um2\s+(\S+)\s*$} $text -> synthesized]
      || ![string is double -strict $synthesized] || $synthesized <= 0} {
    return [list "$report has no cell_area_um2 figure"]
  }
  if {$free <= 0} {
    return [list "the $region has no free area"]
  }
  set sized [expr {100.0 * $growth * $synthesized / $free}]
  puts [format "region outline_planned_routed utilization %.1f%%" $sized]
  set missed [expr {![near $sized 56.0 1.5]}]

  set key outline_$::level
  set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "tb/pending"}]
  set found 0
  set listed ""
  if {[file exists $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*(\S+)\s*(.*?)\s*$} $line -> name reason] && $name eq $key} {
        set found 1
        set listed $reason
      }
    }
    close $channel
  }
  if {$found && $listed eq ""} {
    return [list "the row $key in $pending gives no reason"]
  }
  if {$found && !$missed} {
    return [list "the $region holds the planned routed cells within tolerance, so the row $key in $pending must go"]
  }
  if {!$missed} {
    return {}
  }
  set problem [format "%s holds the planned routed cells at %.1f%%, not 56%%" $region $sized]
  if {!$found} {
    return [list $problem]
  }
  puts "check outline_sizing $::level: LISTED"
  puts "LISTED outline_sizing $::level: $problem ($pending: $listed)"
  return {}
}

proc free_area {region} {
  lassign $region x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $::macros {
    set free [expr {$free - [overlap [clipped [halo_box $macro] $::core_box] $region]}]
  }
  return $free
}

if {$level eq "drd_port"} {
  # outline
  set problems {}
  if {![near $die_width 731.28 0.005]} {
    lappend problems "die width $die_width um, not 731.28"
  }
  if {![on_grid $die_height 3.28]} {
    lappend problems "die height $die_height um is off the 3.28 um TopMetal1 pitch"
  }
  if {![on_grid $core_x0 $site] || ![on_grid $core_y0 $row]} {
    lappend problems "core origin ($core_x0, $core_y0) is off the site grid"
  }
  verdict outline $problems

  # turned 256x32 macros at the west and east edges facing each other over
  # the datapath, the 256x16 upright in the north-east corner
  set problems {}
  set wide {}
  set narrow {}
  foreach macro $macros {
    switch -glob [master_of $macro] {
      RM_IHPSG13_2P_256x32* { lappend wide $macro }
      RM_IHPSG13_2P_256x16* { lappend narrow $macro }
      default { lappend problems "unexpected macro [$macro getName]" }
    }
  }
  if {[llength $wide] != 2 || [llength $narrow] != 1} {
    lappend problems "[llength $wide] 256x32 and [llength $narrow] 256x16 macros, not 2 and 1"
  } else {
    set wide [lsort -command {apply {{a b} {expr {[lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1}}}} $wide]
    lassign $wide west east
    lassign [box $west] x0 y0 x1 y1
    if {[$west getOrient] ne "R90"} {
      lappend problems "west 256x32 [$west getName] is [$west getOrient], pins not facing east"
    }
    if {$x0 > $core_x0 + 0.5} {
      lappend problems [format "west 256x32 starts %.2f um in from the core's west edge" [expr {$x0 - $core_x0}]]
    }
    set west_y0 $y0
    set west_x1 $x1
    lassign [box $east] x0 y0 x1 y1
    if {[$east getOrient] ne "R270"} {
      lappend problems "east 256x32 [$east getName] is [$east getOrient], pins not facing west"
    }
    if {$x1 < $die_width - 1.0} {
      lappend problems [format "east 256x32 ends %.2f um short of the east edge" [expr {$die_width - $x1}]]
    }
    foreach y [list $west_y0 $y0] {
      if {$y < $core_y0 + 40.0 + 10.0 - 0.01} {
        lappend problems [format "a 256x32 starts at y %.2f, into the 40 um south band" $y]
      }
    }
    set channel [expr {$x0 - 20.0 - ($west_x1 + 20.0)}]
    puts [format "datapath channel %.2f um between the turned macros' halos" $channel]
    if {$channel < 350.0} {
      lappend problems [format "datapath channel %.2f um, under 350" $channel]
    }
    lassign [box $narrow] x0 y0 x1 y1
    if {[$narrow getOrient] ne "R0"} {
      lappend problems "256x16 [$narrow getName] is [$narrow getOrient], pins not facing south"
    }
    if {$x1 < $die_width - 1.0} {
      lappend problems [format "256x16 ends %.2f um short of the east edge" [expr {$die_width - $x1}]]
    }
    if {$y1 > $core_y1 - 40.0 - 10.0 + 0.01} {
      lappend problems [format "256x16 ends at y %.2f, into the 40 um north band" $y1]
    }
  }
  verdict macros $problems

  verdict keepouts [check_keepouts]
  verdict sram_supplies [check_sram_supplies]

  # pins: samples south, the rest north, the clock at mid-north
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want [expr {[string match sample* $name] ? "south" : "north"}]
    foreach side [pin_side $bterm] {
      lassign $side edge position
      if {$edge ne $want} {
        lappend problems "$name is on the $edge edge, not $want"
      }
      if {$name eq "lclk" && ![near $position [expr {$die_width / 2}] 10.0]} {
        lappend problems [format "lclk at x %.2f, not at mid-north" $position]
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend problems "$name is not placed"
    }
  }
  verdict pins $problems

  # utilization: the outline from the synthesized area, then by region
  set problems {}
  set band_top [expr {$core_y0 + 40.0}]
  set north_band [expr {$core_y1 - 40.0}]
  set whole [report_region core $core_box $cells]
  report_region south_band [list $core_x0 $core_y0 $core_x1 $band_top] $cells
  report_region datapath [list $core_x0 $band_top $core_x1 $north_band] $cells
  report_region north_band [list $core_x0 $north_band $core_x1 $core_y1] $cells
  lappend problems {*}[outline_sizing [free_area $core_box] 1.20 outline]
  if {$whole > 72.0} {
    lappend problems [format "placed utilization %.1f%% is over 72%%" $whole]
  }
  verdict utilization $problems

  verdict layers [check_layers [setting MAX_ROUTING_LAYER] TopMetal1]
  if {[setting MAX_ROUTING_LAYER] ne "Metal5"} {
    verdict routing_setting [list "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not Metal5"]
  }
  verdict straps [check_straps [setting STRAP_PHASE]]
  verdict chains [check_chains [chain_list [setting SCAN_CHAINS]]]
  verdict scan_enable [check_scan_enable]
} else {
  # partitions in a row on the shared pitch
  set problems {}
  set partitions {}
  set srams {}
  foreach macro $macros {
    if {[master_of $macro] eq "drd_port"} {
      lappend partitions $macro
    } elseif {[string match RM_IHPSG13_1P_256x64* [master_of $macro]]} {
      lappend srams $macro
    } else {
      lappend problems "unexpected macro [$macro getName]"
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1}}}} $partitions]
  if {[llength $partitions] != 4} {
    lappend problems "[llength $partitions] partitions, not 4"
  }
  set index 0
  set previous ""
  foreach partition $partitions {
    lassign [box $partition] x0 y0 x1 y1
    set want [expr {$west_margin + $index * $partition_pitch}]
    if {![near $x0 $want 0.005]} {
      lappend problems [format "%s at x %.2f, not %.2f" [$partition getName] $x0 $want]
    }
    if {[$partition getOrient] ne "R0"} {
      lappend problems "[$partition getName] is [$partition getOrient]"
    }
    if {$previous ne ""} {
      set gap [expr {$x0 - [lindex [box $previous] 2]}]
      if {![near $gap $channel_width 0.005]} {
        lappend problems [format "channel of %.2f um before %s" $gap [$partition getName]]
      }
      if {![near $y0 [lindex [box $previous] 1] 0.001]} {
        lappend problems "[$partition getName] is not in line"
      }
    }
    set previous $partition
    incr index
  }
  if {[llength $partitions]} {
    lassign [box [lindex $partitions 0]] px0 py0 px1 py1
    set band [expr {$py0 - $core_y0}]
    puts [format "south band %.2f um" $band]
    if {$band < 15.0 || $band > 25.0} {
      lappend problems [format "south band of %.2f um, not about 20" $band]
    }
    if {![on_grid $py0 $row] || ![on_grid $px0 $site]} {
      lappend problems "partitions are off the top's site grid"
    }
    set strip [expr {$die_height - $py1}]
    puts [format "north strip %.2f um, outline %.2f x %.2f um" $strip $die_width $die_height]
    if {$strip < 230.0 || $strip > 290.0} {
      lappend problems [format "north strip of %.2f um, not about 255" $strip]
    }
  }
  verdict outline $problems

  # report SRAMs at the west and east ends of the north edge, pins south;
  # the pins and the trunk root take the middle 400 um between them
  set problems {}
  set gap_x0 [expr {$die_width / 2 - 200.0}]
  set gap_x1 [expr {$die_width / 2 + 200.0}]
  if {[llength $srams] != 2} {
    lappend problems "[llength $srams] report SRAMs, not 2"
  } else {
    set srams [lsort -command {apply {{a b} {expr {[lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1}}}} $srams]
    foreach sram $srams {
      lassign [box $sram] x0 y0 x1 y1
      if {[$sram getOrient] ne "R0"} {
        lappend problems "[$sram getName] is [$sram getOrient], pins not facing south"
      }
      if {$y1 < $core_y1 - 10.0 - 0.01 - $row} {
        lappend problems [format "%s ends %.2f um below the north edge" [$sram getName] [expr {$core_y1 - $y1}]]
      }
    }
    lassign $srams west east
    set west_gap [expr {[lindex [box $west] 0] - $core_x0}]
    set east_gap [expr {$core_x1 - [lindex [box $east] 2]}]
    puts [format "report SRAMs %.2f um from the core's west edge and %.2f um from its east edge" $west_gap $east_gap]
    foreach edge {west east} value [list $west_gap $east_gap] {
      if {$value < 10.0 - 0.01 || $value > 20.0} {
        lappend problems [format "%s report SRAM %.2f um from the core's %s edge, not 10 to 20" $edge $value $edge]
      }
    }
  }
  verdict macros $problems

  verdict keepouts [check_keepouts]
  verdict sram_supplies [check_sram_supplies]

  # south band and channels: no flops, only port buffers and repeaters
  set problems {}
  set strip_y0 [expr {[llength $partitions] ? [lindex [box [lindex $partitions 0]] 3] : $core_y0}]
  set band_cells {}
  foreach inst $cells {
    lassign [box $inst] x0 y0 x1 y1
    if {$y0 >= $strip_y0 - 0.01} continue
    lappend band_cells $inst
    if {[is_flop $inst]} {
      lappend problems "flop [$inst getName] in the south band or a channel"
    } elseif {![is_repeater $inst]} {
      lappend problems "[master_of $inst] [$inst getName] in the south band or a channel"
    }
  }
  verdict band_and_channels $problems

  # pins
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach side [pin_side $bterm] {
      lassign $side edge position
      if {[regexp {^fe(\d)_} $name -> port]} {
        set x0 [expr {$west_margin + $port * $partition_pitch - $channel_width}]
        set x1 [expr {$x0 + $partition_pitch + $channel_width}]
        if {$edge ne "south" || $position < $x0 || $position > $x1} {
          lappend problems [format "%s on the %s edge at %.2f, not under partition %d" $name $edge $position $port]
        }
      } elseif {$edge ne "north" || $position < $gap_x0 || $position > $gap_x1} {
        lappend problems [format "%s on the %s edge at %.2f, not at mid-north" $name $edge $position]
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend problems "$name is not placed"
    }
  }
  verdict pins $problems

  # utilization: every top cell over the north strip from its first row,
  # the band and channels being the partitions' halo
  set problems {}
  set first_row $core_y1
  foreach row [$block getRows] {
    set row_y0 [ord::dbu_to_microns [[$row getBBox] yMin]]
    if {$row_y0 >= $strip_y0 - 0.01 && $row_y0 < $first_row} { set first_row $row_y0 }
  }
  set strip_free [free_area [list $core_x0 $first_row $core_x1 $core_y1]]
  set used 0.0
  foreach inst $cells { set used [expr {$used + [area $inst]}] }
  set strip_value [expr {$strip_free > 0 ? 100.0 * $used / $strip_free : 1e9}]
  puts [format "region north_strip utilization %.1f%%" $strip_value]
  set band_area 0.0
  foreach inst $band_cells { set band_area [expr {$band_area + [area $inst]}] }
  puts [format "region band_and_channels cells %d area %.1f um2" [llength $band_cells] $band_area]
  lappend problems {*}[outline_sizing $strip_free 1.41 "north strip"]
  if {$strip_value > 72.0} {
    lappend problems [format "placed north strip utilization %.1f%% is over 72%%" $strip_value]
  }
  verdict utilization $problems

  set problems [check_layers [setting MAX_ROUTING_LAYER] TopMetal1]
  if {[setting MAX_ROUTING_LAYER] ne "TopMetal1"} {
    lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not TopMetal1"
  }
  verdict layers $problems

  # the top's straps and every partition's share one phase
  set spans [lmap partition $partitions { lrange [box $partition] 0 2 }]
  set spans [lmap span $spans { list [lindex $span 0] [lindex $span 2] }]
  set problems [check_straps [setting STRAP_PHASE] $spans]
  set port_phase [setting STRAP_PHASE drd_port]
  foreach partition $partitions {
    set x0 [lindex [box $partition] 0]
    if {![near [phase [expr {$x0 + $port_phase}] $strap_pitch] [phase [setting STRAP_PHASE] $strap_pitch] 0.01]} {
      lappend problems "[$partition getName] straps miss the top's"
    }
  }
  verdict straps $problems

  # the top's own chains, and each partition's chains behind the top's
  # flops in front of them, numbered from port 0
  set chains [chain_list [setting SCAN_CHAINS]]
  set port_chains [chain_list [setting SCAN_CHAINS drd_port]]
  set index 0
  foreach partition $partitions {
    lappend chains {*}[chain_list [setting SCAN_CHAINS drd_port] [$partition getName] [expr {$index * [llength $port_chains]}]]
    incr index
  }
  set partition_def [expr {[info exists ::env(PARTITION_DEF)] ? $::env(PARTITION_DEF) : "build/drd_port/placed.def"}]
  if {[catch {partition_chains $partition_def} inside]} {
    verdict chains [list $inside]
  } else {
    puts "chains of the partition: [join $inside {, }] flops"
    verdict chains [check_chains $chains $inside]
  }
  verdict scan_enable [check_scan_enable]
}

if {$failures > 0} {
  puts "FAIL: $failures checks failed"
  exit 1
}
puts "PASS: every check passed"
