# environment: as read_flat.tcl, and REPORTS
source scripts/read_flat.tcl

set share_limit 90.0
file mkdir $::env(REPORTS)
set block [ord::get_db_block]
set regional {
  u_bank_gate.u_cell u_port0/u_clock_gate.u_cell u_port1/u_clock_gate.u_cell
  u_port2/u_clock_gate.u_cell u_port3/u_clock_gate.u_cell u_store_gate.u_cell
}

# the lclk tree from its pin through buffers, inverters, delay cells, the
# test multiplexer and every clock gate. Each net carries the regional gate
# above it and the nearest leaf gate. A leaf gate passes on the regional gate
# above it, so a leaf gate on the ungated trunk gates nothing in the share.
set queue [list [[$block findBTerm lclk] getNet] "" ""]
set seen {}
set sinks {}
set leaves {}
set others {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net gate leaf]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[regexp {^sg13g2_s?df} $cell] && $pin eq "CLK"} {
      dict set sinks $name [list $gate $leaf]
    } elseif {[regexp {^sg13g2_s?lgcp} $cell] && $pin eq "CLK"} {
      if {$name in $regional} {
        lappend queue [[$inst findITerm GCLK] getNet] $name ""
      } else {
        dict set leaves $name [list $gate 0]
        lappend queue [[$inst findITerm GCLK] getNet] $gate $name
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|mux2)} $cell] && $pin ne "S"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $gate $leaf
        }
      }
    } else {
      lappend others $name/$pin
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "check gated_share: FAIL"
  puts "FAIL gated_share: lclk reaches no flop"
  exit 1
}

# flops by level, by regional gate, by leaf gate, and those on the ungated
# trunk by unit
set gated 0
set levels {}
set behind_gates {}
set trunk_units {}
dict for {sink above} $sinks {
  lassign $above gate leaf
  set level [expr {[regexp {^(u_port\d)/} $sink -> partition] ? $partition : "top"}]
  dict incr levels "$level total"
  if {$leaf ne ""} {
    dict set leaves $leaf [list $gate [expr {[lindex [dict get $leaves $leaf] 1] + 1}]]
  }
  if {$gate ne ""} {
    dict incr levels "$level gated"
    dict incr behind_gates $gate
    incr gated
  } else {
    regexp {^(?:u_port\d/)?([^.$]+)} $sink -> unit
    dict incr trunk_units $unit
  }
}
set total [dict size $sinks]
set share [expr {100.0 * $gated / $total}]

set report [open $::env(REPORTS)/gated_share.txt w]
puts $report [format "%-8s %8s %8s %8s" level flops gated share]
foreach level [lsort -unique [lmap key [dict keys $levels] { lindex $key 0 }]] {
  set count [dict get $levels "$level total"]
  set behind [expr {[dict exists $levels "$level gated"] ? [dict get $levels "$level gated"] : 0}]
  puts $report [format "%-8s %8d %8d %7.1f%%" $level $count $behind [expr {100.0 * $behind / $count}]]
}
puts $report [format "%-8s %8d %8d %7.1f%%" block $total $gated $share]

puts $report "\nflops behind each regional gate, leaf gates below it included"
foreach gate $regional {
  puts $report [format "%-52s %6d" $gate [expr {[dict exists $behind_gates $gate] ? [dict get $behind_gates $gate] : 0}]]
}

puts $report "\nflops behind each leaf gate: [dict size $leaves] leaf gates"
if {[dict size $leaves] > 0} {
  puts $report [format "%-52s %6s  %s" "leaf gate" flops "regional gate above"]
}
foreach leaf [lsort [dict keys $leaves]] {
  lassign [dict get $leaves $leaf] gate count
  puts $report [format "%-52s %6d  %s" $leaf $count [expr {$gate eq "" ? "none, ungated trunk" : $gate}]]
}

puts $report "\nflops on the ungated trunk by unit"
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $trunk_units] {
  puts $report [format "%-40s %6d" $unit $count]
}
puts $report "\nother pins on the lclk tree: [llength $others]"
foreach pin [lrange $others 0 19] {
  puts $report "  $pin"
}
close $report

set trunk_leaves [llength [lmap {leaf info} $leaves { if {[lindex $info 0] ne ""} continue; set leaf }]]
puts [format "gated_share lclk flops %d gated %d share %.1f%% leaf gates %d, %d on the ungated trunk" \
  $total $gated $share [dict size $leaves] $trunk_leaves]
if {$share >= $share_limit} {
  puts "check gated_share: PASS"
  exit 0
}
puts "check gated_share: FAIL"
puts [format "FAIL gated_share: %.1f%% of %d lclk flops behind a regional gate, target %.0f%%" $share $total $share_limit]
exit 1
