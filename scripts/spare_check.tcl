# environment: LEVEL, DEF, MACROS (whose LEFs are read), and for the top
# PORT_LEF, the partition's abstract
source [file join [file dirname [info script]] .. flow scripts spare_kinds.tcl]

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "check spare_$name: PASS"
    return
  }
  puts "check spare_$name: FAIL"
  foreach problem [lrange $problems 0 9] {
    puts "FAIL spare_$name: $problem"
  }
  if {[llength $problems] > 10} {
    puts "FAIL spare_$name: [expr {[llength $problems] - 10}] more"
  }
  incr ::failures
}

# the level's settings, from its configuration or, for a bad case, from
# the copy that SPARE_CONFIG names
proc setting {name} {
  set file [expr {[info exists ::env(SPARE_CONFIG)] ? $::env(SPARE_CONFIG) : "flow/$::level/config.mk"}]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "$file sets no $name"
  }
  string trim $value
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
if {[info exists ::env(PORT_LEF)]} {
  read_lef $::env(PORT_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc master_of {inst} { [$inst getMaster] getName }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# settings: the clusters that the derivation gives, the distance bounds
# (um) of the basic and the control kinds, the control units
set expected [setting SPARE_EXPECT]
set bounds [setting SPARE_BOUND]
set units {}
foreach {prefix count} [setting SPARE_CONTROL] { lappend units $prefix }

# the level's cells: spares by cluster, logic, the top's south band and
# channels
set clusters {}
set logic {}
set partitions {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![string match RM_* [$master getName]]} { lappend partitions $inst }
    continue
  }
  if {![$master isCore]} continue
  set name [master_of $inst]
  if {[regexp {^sg13g2_(fill|decap)} $name]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  set cluster [spare_cluster_of [$inst getName]]
  if {$cluster ne ""} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + [area $inst]}]
  } elseif {![string match sg13g2_antenna* $name]} {
    lappend logic $inst
  }
}
# at the top, distances are taken over the north strip: the south band and
# the channels hold the partitions' port buffers and repeaters, whose
# changes are made inside a partition
set strip_y0 -1
foreach partition $partitions {
  set strip_y0 [expr {max($strip_y0, [[$partition getBBox] yMax])}]
}

# spares in use: a gate with an input off its tie and its output on a net,
# or a flop with D or RESET_B off its tie. A gate that drives a net from
# tied inputs counts as unused, so the open rule reports it.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set used {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set name [master_of $inst]
    if {[string match sg13g2_tie* $name]} continue
    set drives ""
    set joined 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set drives [$net getName] }
      } elseif {[$iterm isInputSignal]} {
        set source [driver $net]
        if {$source eq "" ? [llength [$net getBTerms]] > 0 : ![string match sg13g2_tie* [master_of $source]]} { set joined 1 }
      }
    }
    if {$joined && ($drives ne "" || $name eq $::spare_flop)} { dict set used $inst [list $cluster $drives] }
  }
}

# 1. kinds and counts against the derived clusters
set problems {}
set found {basic 0 control 0}
set by_kind {}
set centres {}
dict for {cluster insts} $clusters {
  set kind [expr {[string index $cluster 0] eq "c" ? "control" : "basic"}]
  dict incr found $kind
  set have {}
  set unused {}
  set sx 0
  set sy 0
  set n 0
  foreach inst $insts {
    set name [master_of $inst]
    if {[string match sg13g2_tie* $name]} continue
    dict incr have $name
    if {![dict exists $used $inst]} { dict incr unused $name }
    dict incr by_kind $name
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
    incr n
  }
  if {$n == 0} {
    lappend problems "cluster $cluster holds only ties"
    continue
  }
  set want [dict get $::spare_kinds $kind]
  foreach master [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
    set w [expr {[dict exists $want $master] ? [dict get $want $master] : 0}]
    set h [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
    if {$w != $h} { lappend problems "cluster $cluster ($kind) holds $h $master, the kind holds $w" }
  }
  dict set centres $cluster [list [expr {$sx / $n}] [expr {$sy / $n}] [dict keys $have] [dict keys $unused]]
}
# the basic grid is fixed by the floorplan, and where the level sets
# SPARE_BASIC_FILL the distance bound adds up to 8 more; control clusters
# are the derived minimum and up to 8 more that the distance bound adds
set want [dict get $expected basic]
set basic_fill [expr {[catch {setting SPARE_BASIC_FILL} fill] == 0 && $fill}]
if {[dict get $found basic] < $want || [dict get $found basic] > $want + ($basic_fill ? 8 : 0)} {
  lappend problems "[dict get $found basic] basic clusters, the derivation gives $want[expr {$basic_fill ? { and the bound up to 8 more} : {}}]"
}
set want [dict get $expected control]
if {[dict get $found control] < $want || [dict get $found control] > $want + 8} {
  lappend problems "[dict get $found control] control clusters, the derivation gives $want and the bound up to 8 more"
}
verdict kinds $problems
set summary {}
foreach master [lsort [dict keys $by_kind]] {
  lappend summary "[regsub {^sg13g2_} $master {}] [dict get $by_kind $master]"
}
puts "spares $level: [dict get $found control] control clusters ([dict get $expected control] derived, [expr {[dict get $found control] - [dict get $expected control]}] added for the bound) and [dict get $found basic] basic clusters ([dict get $expected basic] on the grid, [expr {[dict get $found basic] - [dict get $expected basic]}] added for the bound); [join $summary {, }]"
if {[dict size $used]} {
  set lines {}
  dict for {inst info} $used {
    lassign $info cluster drives
    lappend lines "spare used: [$inst getName] [master_of $inst] cluster $cluster drives [expr {$drives eq "" ? "nothing" : $drives}]"
  }
  puts [join [lsort $lines] \n]
  puts "spare_used $level: [dict size $used] of [tcl::mathop::+ {*}[dict values $by_kind]] spares in use, left out of the distance, tie, open and flop checks"
}

# 2. distance from each logic cell to the nearest cluster of each kind
set kinds {}
set unused_kinds {}
dict for {cluster info} $centres {
  foreach master [lindex $info 2] { dict lappend kinds $master $cluster }
  foreach master [lindex $info 3] { dict lappend unused_kinds $master $cluster }
}
proc unit_of {inst} {
  if {![string match sg13g2_*df* [master_of $inst]]} { return "" }
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $::units {
    if {[string equal -length [string length $prefix] $prefix $name]} { return $prefix }
  }
  return ""
}
set left_out {}
set measured {}
foreach inst $logic {
  lassign [centre $inst] x y
  if {$strip_y0 >= 0 && $y < $strip_y0} {
    lappend left_out $inst
    continue
  }
  lappend measured [list $inst $x $y [unit_of $inst]]
}
set problems {}
foreach master [lsort [dict keys $kinds]] {
  set holders [dict get $kinds $master]
  set control_only [expr {[llength $holders] == [llength [lsearch -all -glob $holders c*]]}]
  set bound [dict get $bounds [expr {$control_only ? "control" : "basic"}]]
  set holders {}
  if {[dict exists $unused_kinds $master]} { set holders [dict get $unused_kinds $master] }
  if {[llength $holders] == 0} {
    puts "spare_distance $level [regsub {^sg13g2_} $master {}]: every one in use, bound $bound um"
    lappend problems "$master: every one in use"
    continue
  }
  set worst 0
  set worst_cell ""
  foreach item $measured {
    lassign $item inst x y unit
    if {$control_only && $unit eq ""} continue
    set nearest Inf
    foreach cluster $holders {
      lassign [dict get $centres $cluster] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $nearest} { set nearest $d }
    }
    if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
  }
  set over [expr {[um $worst] > $bound}]
  puts [format "spare_distance %s %s: %.1f um at %s, bound %s um over %s" $level [regsub {^sg13g2_} $master {}] \
    [um $worst] $worst_cell $bound [expr {$control_only ? "the control units' registers" : "every logic cell"}]]
  if {$over} { lappend problems [format "%s: %.1f um from %s, bound %s" $master [um $worst] $worst_cell $bound] }
}
verdict distance $problems
if {$strip_y0 >= 0} {
  puts "spare_left_out $level: [llength $left_out] cells of the south band and channels, the partitions' port buffers and repeaters, whose changes are made inside a partition"
  foreach inst $left_out { puts "left_out [$inst getName] [master_of $inst]" }
}

# 3. inputs tied to the cluster's own ties, 4. tie loads, 5. outputs open,
# 6. flops on their region's branch and in no chain
# the clock branch of a net: the first regional gate above it, else its
# clock multiplexer or port, and the nearest leaf gate on the way
proc clock_source {net} {
  set leaf ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list "port [$bterm getName]" $leaf] }
    }
    set inst [driver $net]
    if {$inst eq ""} { return [list "undriven [$net getName]" $leaf] }
    set master [master_of $inst]
    set kind [gate_kind $::level $inst]
    if {$kind eq "regional"} { return [list "gate [$inst getName]" $leaf] }
    if {$kind eq "leaf"} {
      if {$leaf eq ""} { set leaf [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[string match sg13g2_mux2* $master]} { return [list "multiplexer [$inst getName]" $leaf] }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return [list "driver [$inst getName]" $leaf] }
    set net [[$inst findITerm A] getNet]
  }
  list none $leaf
}
proc branch {net} {
  lindex [clock_source $net] 0
}
set functional_flops {}
foreach inst $logic {
  if {[string match sg13g2_*df* [master_of $inst]]} { lappend functional_flops $inst }
}

# a reset tree: the nets from a flop's reset pin up through buffers and
# inverters to its source, and every buffered net below that source; the
# Manhattan distance from x y to the nearest pin of a net in it that drives
# fewer loads than the fanout limit, which a patch can join
proc loads {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}
proc reset_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [master_of $source]]} break
    set net [[$source findITerm A] getNet]
  }
  return $net
}
proc reset_reach {net x y} {
  if {$net eq "NULL"} { return Inf }
  set net [reset_root $net]
  if {[dict exists $::reset_trees $net]} {
    set free [dict get $::reset_trees $net]
  } else {
    set free {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue item]
      if {[dict exists $seen $item]} continue
      dict set seen $item 1
      if {[loads $item] < $::spare_tie_fanout} {
        foreach iterm [$item getITerms] {
          lappend free [concat [centre [$iterm getInst]] [list $item [expr {$::spare_tie_fanout - [loads $item]}]]]
        }
      }
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [master_of $load]] && [spare_cluster_of [$load getName]] eq ""} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
          }
        }
      }
    }
    dict set ::reset_trees $net $free
  }
  set best Inf
  foreach point $free {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# loads to spare on the reset tree nets within a distance of x y
proc reset_capacity {net x y distance} {
  reset_reach $net $x $y
  set net [reset_root $net]
  set nets {}
  foreach point [dict get $::reset_trees $net] {
    lassign $point px py item spare
    if {abs($px - $x) + abs($py - $y) <= $distance} { dict set nets $item $spare }
  }
  tcl::mathop::+ 0 {*}[dict values $nets]
}

# the branches that serve a cluster: those of the functional flops within
# 60 um of its centre, of the nearest functional flop, and for a control
# cluster of the nearest register of a control unit
proc serving_branches {cluster} {
  if {[dict exists $::serving $cluster]} { return [dict get $::serving $cluster] }
  lassign [dict get $::centres $cluster] x y
  set near [ord::microns_to_dbu 60.0]
  set branches {}
  set nearest ""
  set best Inf
  set unit_nearest ""
  set unit_best Inf
  foreach flop $::functional_flops {
    lassign [centre $flop] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d <= $near} { lappend branches [branch_of_flop $flop] }
    if {$d < $best} { set best $d; set nearest $flop }
    if {$d < $unit_best && [unit_of $flop] ne ""} { set unit_best $d; set unit_nearest $flop }
  }
  if {$nearest ne ""} { lappend branches [branch_of_flop $nearest] }
  if {[string index $cluster 0] eq "c" && $unit_nearest ne ""} { lappend branches [branch_of_flop $unit_nearest] }
  set branches [lsort -unique $branches]
  dict set ::serving $cluster $branches
  return $branches
}
set ::serving {}
set ::cluster_resets {}
# a flop has a reset when its RESET_B comes from something other than a
# tie cell, through buffers and inverters
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {[dict exists $::reset_roots $net]} { return [dict get $::reset_roots $net] }
  set start $net
  set result 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { set result 1; break }
    set source [driver $net]
    if {$source eq ""} break
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [master_of $source]]} {
      set result [expr {![string match sg13g2_tie* [master_of $source]]}]
      break
    }
    set net [[$source findITerm A] getNet]
  }
  dict set ::reset_roots $start $result
  return $result
}
proc branch_of_flop {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $::branches $net]} { dict set ::branches $net [branch $net] }
  dict get $::branches $net
}
set ::reset_roots {}
set ::branches {}
set ::reset_trees {}
set ::reset_worst 0
set ::reset_worst_flop ""

set tied {}
set open {}
set flops {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set name [master_of $inst]
    if {[string match sg13g2_tie* $name] || [dict exists $used $inst]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend open "[$inst getName]/$pin drives [$net getName]"
        }
        continue
      }
      if {$pin eq "CLK"} continue
      if {$pin in {SE SCE SCD SI}} {
        lappend flops "[$inst getName] has the scan pin $pin"
        continue
      }
      set want [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set source [expr {$net eq "NULL" ? "" : [driver $net]}]
      if {$source eq "" || [master_of $source] ne $want || [spare_cluster_of [$source getName]] ne $cluster} {
        lappend tied "[$inst getName]/$pin is not on a [regsub {^sg13g2_} $want {}] of cluster $cluster"
      }
    }
    if {$name eq $::spare_flop} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL"} {
        lappend flops "[$inst getName] has no clock"
        continue
      }
      lassign [centre $inst] x y
      set own [branch $clock]
      set served [serving_branches $cluster]
      if {$own ni $served} {
        lappend flops "[$inst getName] clocks from $own, the branches that serve cluster $cluster are [join $served {, }]"
      }
      dict lappend ::flop_branches $own [$inst getName]
      # the reset that a patch would give it: the nearest net, with a load to
      # spare, of the reset tree of the nearest flop on its branch that has
      # a reset
      set reset_flop ""
      set best Inf
      foreach flop $functional_flops {
        if {![has_reset $flop] || [branch_of_flop $flop] ne $own} continue
        lassign [centre $flop] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $best} { set best $d; set reset_flop $flop }
      }
      set reach [expr {$reset_flop eq "" ? Inf : [reset_reach [[$reset_flop findITerm RESET_B] getNet] $x $y]}]
      if {$reach > $::reset_worst} { set ::reset_worst $reach; set ::reset_worst_flop [$inst getName] }
      dict lappend ::cluster_resets $cluster [expr {$reset_flop eq "" ? "" : [[$reset_flop findITerm RESET_B] getNet]}]
    }
  }
}
verdict tied $tied

set problems {}
set ties 0
set most 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [master_of $inst]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    incr ties
    set most [expr {max($most, $loads)}]
    if {$loads > $::spare_tie_fanout} {
      lappend problems "[[$iterm getNet] getName] drives $loads loads, limit $::spare_tie_fanout"
    }
  }
}
puts "spare_ties $level: $ties tie nets, at most $most loads, limit $::spare_tie_fanout"
verdict tie_loads $problems
verdict open $open
set bound [dict get $bounds reset]
dict for {cluster nets} $::cluster_resets {
  lassign [dict get $centres $cluster] cx cy
  set spare 0
  foreach net [lsort -unique $nets] {
    if {$net ne ""} { incr spare [reset_capacity $net $cx $cy [ord::microns_to_dbu $bound]] }
  }
  if {$spare < [llength $nets]} {
    lappend flops "cluster $cluster: $spare reset loads to spare within $bound um for its [llength $nets] flops"
  }
}
if {$::reset_worst_flop ne ""} {
  puts [format "spare_reset %s: a reset net with a load to spare lies within %s um of every spare flop (worst %s), bound %s um" \
    $level [expr {$::reset_worst == Inf ? "no" : [format %.1f [um $::reset_worst]]}] $::reset_worst_flop $bound]
  if {$::reset_worst == Inf || [um $::reset_worst] > $bound} {
    lappend flops "no reset net with a load to spare within $bound um of $::reset_worst_flop"
  }
}
verdict flops $flops
if {[info exists ::flop_branches]} {
  dict for {branch names} $::flop_branches {
    puts "spare_flops $level: [llength $names] on $branch"
  }
}

# 7. every spare flop, in use or not, on its region's branch above any leaf
# gate, so that a patch sees every clock edge of the region
set problems {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {[master_of $inst] ne $::spare_flop} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      lappend problems "[$inst getName] has no clock"
      continue
    }
    lassign [clock_source $clock] source leaf
    set above [expr {[string match "gate *" $source] ? "regional $source" : "no regional gate, $source"}]
    if {$leaf eq ""} {
      puts "spare_clock $level: [$inst getName] $above"
    } else {
      puts "spare_clock $level: [$inst getName] $above, leaf gate $leaf"
      lappend problems "[$inst getName] clocks behind leaf gate $leaf, below $above"
    }
  }
}
verdict clock $problems

puts [format "spare_area %s: %.0f um2 of %.0f um2 of cells, %.2f%%" $level $spare_area $cell_area \
  [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]]
if {[dict size $clusters] == 0} {
  puts "check spare_present: FAIL"
  puts "FAIL spare_present: no spare cells in $::env(DEF)"
  incr failures
}
if {$failures} {
  puts "spare_check $level: $failures checks failed"
  exit 1
}
puts "spare_check $level: PASS"
