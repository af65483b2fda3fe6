# environment: as read_flat.tcl, and REPORTS
source scripts/read_flat.tcl

set share_limit 90.0
set block [ord::get_db_block]

# the lclk tree from its pin through buffers, inverters, delay cells, the
# test multiplexer and the regional gates, each sink with the gate above it
set queue [list [[$block findBTerm lclk] getNet] ""]
set seen {}
set sinks {}
set others {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net gate]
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
      dict set sinks $name $gate
    } elseif {[regexp {^sg13g2_s?lgcp} $cell] && $pin eq "CLK"} {
      lappend queue [[$inst findITerm GCLK] getNet] $name
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|mux2)} $cell] && $pin ne "S"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $gate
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

# flops by level, and those on the ungated trunk by unit
set gated 0
set levels {}
set trunk_units {}
dict for {sink gate} $sinks {
  set level [expr {[regexp {^(u_port\d)/} $sink -> partition] ? $partition : "top"}]
  dict incr levels "$level total"
  if {$gate ne ""} {
    dict incr levels "$level gated"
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
puts $report "\nflops on the ungated trunk by unit"
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $trunk_units] {
  puts $report [format "%-40s %6d" $unit $count]
}
puts $report "\nother pins on the lclk tree: [llength $others]"
foreach pin [lrange $others 0 19] {
  puts $report "  $pin"
}
close $report

puts [format "gated_share lclk flops %d gated %d share %.1f%%" $total $gated $share]
if {$share >= $share_limit} {
  puts "check gated_share: PASS"
  exit 0
}
puts "check gated_share: FAIL"
puts [format "FAIL gated_share: %.1f%% of %d lclk flops behind a regional gate, target %.0f%%" $share $total $share_limit]
exit 1
