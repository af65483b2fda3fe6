set block [ord::get_db_block]

proc scan_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return [lsort -unique $flops]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst
}

# down the west half of a column and back up the east half
proc serpentine {flops band} {
  set placed [lsort -real -index 0 [lmap inst $flops { location $inst }]]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  set order {}
  foreach side {west east} direction {-decreasing -increasing} {
    set rows {}
    foreach item [set $side] {
      dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
    }
    set flip 0
    foreach key [lsort -integer $direction [dict keys $rows]] {
      set sense [expr {$flip ? "-decreasing" : "-increasing"}]
      foreach item [lsort -real -index 0 $sense [dict get $rows $key]] {
        lappend order [lindex $item 2]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc first_stage {inst} {
  string match *stage1* [$inst getName]
}

# chain the flops from a scan input's net and return the last one's output:
# a synchronizer's first stage is moved away from the end, where the wire
# that leaves the chain would load it
proc thread {flops scan_in} {
  set count [llength $flops]
  set last [expr {$count - 1}]
  while {$last > 0 && [first_stage [lindex $flops $last]]} {
    incr last -1
  }
  if {$last != $count - 1} {
    set moved [lindex $flops $last]
    set flops [linsert [lreplace $flops $last $last] end $moved]
  }

  set previous [port_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  return $previous
}

proc stitch {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set count [llength $flops]
  if {$count == 0} {
    utl::error FLW 912 "chain $scan_in has no flops"
  }
  set previous [thread $flops $scan_in]

  # the RTL ties the scan output low until now
  set bterm [$block findBTerm $scan_out]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
  utl::info FLW 913 "chain $scan_in to $scan_out: $count flops"
}

# spread a clock's flops over columns of equal count, one chain each
proc columns {flops count} {
  set placed [lsort -real -index 0 [lmap inst $flops { location $inst }]]
  set size [expr {int(ceil([llength $placed] / double($count)))}]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    lappend groups [lmap item [lrange $placed [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] { lindex $item 2 }]
  }
  return $groups
}

# rows from the one farthest from a point to the nearest, each run the
# other way, so that the last flop lies next to the point
proc toward {flops band x y} {
  set rows {}
  foreach inst $flops {
    lassign [location $inst] flop_x flop_y
    dict lappend rows [expr {int(floor($flop_y / $band))}] [list $flop_x $flop_y $inst]
  }
  set keys [lmap item [lsort -real -decreasing -index 0 [lmap key [dict keys $rows] {
    list [expr {abs(($key + 0.5) * $band - $y)}] $key
  }]] { lindex $item 1 }]

  set last [dict get $rows [lindex $keys end]]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $last { lindex $item 0 }]] / [llength $last]}]
  set rising [expr {$mean < $x}]
  if {([llength $keys] - 1) % 2} {
    set rising [expr {!$rising}]
  }
  set order {}
  foreach key $keys {
    set sense [expr {$rising ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real -index 0 $sense [dict get $rows $key]] {
      lappend order [lindex $item 2]
    }
    set rising [expr {!$rising}]
  }
  return $order
}

# chain lengths of a hardened partition, traced in the DEF of its placement
# from each scan input to its scan output
proc partition_chains {def} {
  if {![file exists $def]} {
    utl::error FLW 916 "no partition placement $def"
  }
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nCOMPONENTS [^\n]*\n(.*?)\nEND COMPONENTS} $text -> components]
      || ![regexp {\nNETS [^\n]*\n(.*?)\nEND NETS} $text -> nets]} {
    utl::error FLW 916 "$def has no components or nets"
  }
  set masters {}
  foreach {match inst master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components] {
    dict set masters $inst $master
  }
  set pins {}
  set net_of {}
  foreach {match net body} [regexp -all -inline {\n\s*- (\S+)([^;]*);} "\n$nets"] {
    set connections [lindex [split $body +] 0]
    foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
      dict lappend pins $net [list $inst $pin]
      dict set net_of "$inst $pin" $net
    }
  }

  set lengths {}
  for {set chain 0} {[dict exists $net_of "PIN scan_in\[$chain\]"]} {incr chain} {
    set net [dict get $net_of "PIN scan_in\[$chain\]"]
    set length 0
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
        utl::error FLW 916 "$def: chain $chain has [llength $found] scan loads after $length flops"
      }
      set next [lindex $found 0]
      if {[string match scan_out* $next]} break
      incr length
      set net [dict get $net_of "$next Q"]
    }
    if {$next ne "scan_out\[$chain\]"} {
      utl::error FLW 916 "$def: chain $chain ends at $next"
    }
    lappend lengths $length
  }
  return $lengths
}

# partition scan inputs driven straight from a top scan input, on the
# partitions that the clock reaches: {chain iterm length}
proc partition_segments {clock} {
  set block [ord::get_db_block]
  set partitions {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
      lappend partitions $inst
    }
  }

  set lengths {}
  foreach inst $partitions {
    set master [[$inst getMaster] getName]
    if {[dict exists $lengths $master]} continue
    set lef [lsearch -inline [split $::env(ADDITIONAL_LEFS)] */$master.lef]
    if {$lef eq ""} {
      utl::error FLW 916 "no LEF of partition $master"
    }
    # the partition's placement lies beside the folder of its views
    dict set lengths $master [partition_chains [file join [file dirname [file dirname $lef]] placed.def]]
  }

  set segments {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $partitions $inst] < 0} continue
      regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index
      set length [lindex [dict get $lengths [[$inst getMaster] getName]] $index]
      if {$length eq ""} {
        utl::error FLW 916 "[$inst getName] has no chain $index"
      }
      lappend segments [list $chain $iterm $length]
    }
  }
  return $segments
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}] \
    [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
}

# top flops in front of the partitions' chains, so that these and the top's
# own chains of the clock come out equally long; each partition takes the
# flops nearest its scan inputs, and the rest are returned for the own chains
proc stitch_segments {flops segments own band} {
  set segments [lsort -integer -index 0 $segments]
  set total [llength $flops]
  set lengths [lmap segment $segments { lindex $segment 2 }]
  set low 0.0
  set high [expr {double($total)}]
  for {set step 0} {$step < 60} {incr step} {
    set level [expr {($low + $high) / 2}]
    set used [expr {$own * $level}]
    foreach length $lengths {
      set used [expr {$used + max(0.0, $level - $length)}]
    }
    if {$used > $total} { set high $level } else { set low $level }
  }
  set quotas [lmap length $lengths { expr {max(0, int(round($low - $length)))} }]
  while {[tcl::mathop::+ {*}$quotas] > $total - $own && [tcl::mathfunc::max {*}$quotas] > 0} {
    set largest [lsearch -exact $quotas [tcl::mathfunc::max {*}$quotas]]
    lset quotas $largest [expr {[lindex $quotas $largest] - 1}]
  }

  set partitions {}
  foreach segment $segments quota $quotas {
    lassign $segment chain iterm length
    dict lappend partitions [$iterm getInst] [concat $segment $quota [pin_location $iterm]]
  }

  set pairs {}
  dict for {partition members} $partitions {
    set capacity 0
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member chain iterm length quota pin_x pin_y
      incr capacity $quota
      set x [expr {$x + $pin_x / [llength $members]}]
      set y [expr {$y + $pin_y / [llength $members]}]
    }
    dict set capacities $partition $capacity
    dict set points $partition [list $x $y]
    foreach inst $flops {
      lassign [location $inst] flop_x flop_y
      lappend pairs [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst $partition]
    }
  }
  set taken {}
  dict for {partition members} $partitions {
    dict set taken $partition {}
  }
  set chosen {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance inst partition
    if {[dict exists $chosen $inst] || [llength [dict get $taken $partition]] >= [dict get $capacities $partition]} continue
    dict set chosen $inst $partition
    dict lappend taken $partition $inst
  }

  # each partition's flops cut into sectors around its scan inputs, from
  # west to east in the order of the inputs
  dict for {partition members} $partitions {
    lassign [dict get $points $partition] x y
    set pi [expr {acos(-1)}]
    set placed [lsort -real -decreasing -index 0 [lmap inst [dict get $taken $partition] {
      lassign [location $inst] flop_x flop_y
      set angle [expr {atan2($flop_y - $y, $flop_x - $x)}]
      list [expr {$angle < -$pi / 2 ? $angle + 2 * $pi : $angle}] $inst
    }]]
    set start 0
    foreach member [lsort -real -index 4 $members] {
      lassign $member chain iterm length quota pin_x pin_y
      set piece [lmap item [lrange $placed $start [expr {$start + $quota - 1}]] { lindex $item 1 }]
      incr start $quota
      if {$quota == 0} continue
      $iterm disconnect
      $iterm connect [thread [toward $piece $band $pin_x $pin_y] "scan_in\[$chain\]"]
      utl::info FLW 917 "chain scan_in\[$chain\]: $quota flops in front of [$partition getName]/[[$iterm getMTerm] getName], $length in it"
    }
  }
  lmap inst $flops { if {[dict exists $chosen $inst]} continue; set inst }
}

set band 15.12
set total 0
foreach {clock first_chain count} $::env(SCAN_CHAINS) {
  set flops [scan_flops $clock]
  incr total [llength $flops]
  set segments [partition_segments $clock]
  if {[llength $segments]} {
    set flops [stitch_segments $flops $segments $count $band]
  }
  set chain $first_chain
  foreach group [columns $flops $count] {
    stitch [serpentine $group $band] "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
  }
}

set unchained 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained > 0} {
  utl::error FLW 914 "$unchained scan flops are on no chain"
}
utl::info FLW 915 "$total scan flops on chains"
