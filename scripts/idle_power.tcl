# environment: as read_flat.tcl, WORKLOAD_SAIF and IDLE_SAIF from the
# simulation of the routed netlists, SAIF_SCOPE, and REPORTS
source scripts/read_flat.tcl

set idle_limit 15.0
# release 3.0's idle power of 3.648 mW (run signoff-14) and 1%, which no
# later release may exceed
set idle_cap_mw 3.68
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set srams [string map {\\ {}} [$inst getName]] 1 }
}
set cells [get_cells -hierarchical -filter "is_hierarchical == false"]
set expected [expr {[llength $cells] - [dict size $srams]}]

# standard-cell power by level for one activity file, SRAMs left out
proc cell_power {name saif} {
  read_saif -scope $::env(SAIF_SCOPE) $saif
  report_activity_annotation > $::env(REPORTS)/idle_power_${name}_annotation.txt
  set power_file $::env(REPORTS)/idle_power_${name}_instances.txt
  report_power -instances $::cells -digits 6 > $power_file

  set channel [open $power_file]
  set levels {}
  set counted 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total cell]
        && [string is double -strict $total]} {
      set cell [string map {\\ {}} $cell]
      if {[dict exists $::srams $cell]} continue
      set level [expr {[regexp {^(u_port\d)/} $cell -> partition] ? $partition : "top"}]
      dict set levels $level [expr {[dict exists $levels $level] ? [dict get $levels $level] + $total : $total}]
      incr counted
    } elseif {[regexp {^\s*-?\d} $line]} {
      error "unparsed power line in $power_file: $line"
    }
  }
  close $channel
  if {$counted != $::expected} {
    error "$name: power read for $counted of $::expected cells"
  }
  return $levels
}

# the activity files must name nearly every pin, or the timer guesses
proc annotated {name} {
  set channel [open $::env(REPORTS)/idle_power_${name}_annotation.txt]
  set text [read $channel]
  close $channel
  if {![regexp -line {^saif\s+(\d+)$} $text -> read] || ![regexp -line {^unannotated\s+(\d+)$} $text -> missing]} {
    error "no annotation count for $name"
  }
  expr {100.0 * $read / ($read + $missing)}
}

set full [cell_power workload $::env(WORKLOAD_SAIF)]
set full_annotated [annotated workload]
set idle [cell_power idle $::env(IDLE_SAIF)]
set idle_annotated [annotated idle]

set full_total [tcl::mathop::+ {*}[dict values $full]]
set idle_total [tcl::mathop::+ {*}[dict values $idle]]
set share [expr {100.0 * $idle_total / $full_total}]

set report [open $::env(REPORTS)/idle_power.txt w]
puts $report "standard-cell power at the $corner corner, mW, SRAMs left out"
puts $report [format "%-8s %10s %10s" level workload idle]
foreach level [lsort [dict keys $full]] {
  puts $report [format "%-8s %10.3f %10.3f" $level [expr {1e3 * [dict get $full $level]}] [expr {1e3 * [dict get $idle $level]}]]
}
puts $report [format "%-8s %10.3f %10.3f" block [expr {1e3 * $full_total}] [expr {1e3 * $idle_total}]]
puts $report [format "pins annotated: workload %.1f%%, idle %.1f%%" $full_annotated $idle_annotated]
puts $report [format "idle %.1f%% of the workload, target %.0f%%" $share $idle_limit]
puts $report [format "idle %.3f mW, cap %.2f mW" [expr {1e3 * $idle_total}] $idle_cap_mw]
close $report

puts [format "idle_power workload %.3f mW idle %.3f mW ratio %.1f%% annotated %.1f%% %.1f%%" \
  [expr {1e3 * $full_total}] [expr {1e3 * $idle_total}] $share $full_annotated $idle_annotated]
set problems {}
if {min($full_annotated, $idle_annotated) < 90.0} {
  lappend problems [format "activity read for only %.1f%% and %.1f%% of the pins" $full_annotated $idle_annotated]
}
if {$share > $idle_limit} {
  lappend problems [format "%.1f%% of the workload's power with all windows closed, target %.0f%%" $share $idle_limit]
}
if {1e3 * $idle_total > $idle_cap_mw} {
  lappend problems [format "%.3f mW with all windows closed, above the cap of %.2f mW" [expr {1e3 * $idle_total}] $idle_cap_mw]
}
if {[llength $problems] == 0} {
  puts "check idle_power: PASS"
  exit 0
}
puts "check idle_power: FAIL"
foreach problem $problems {
  puts "FAIL idle_power: $problem"
}
exit 1
