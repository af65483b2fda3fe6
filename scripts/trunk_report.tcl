# environment: as read_flat.tcl with MODE func, and REPORTS
source scripts/read_flat.tcl

set window_limit 0.3
set report_file $::env(REPORTS)/trunk_$corner.txt
set problems {}

# the regional gates: one in each partition, two in the top
set gates [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] { get_full_name $cell }]]
set expected {u_port0/u_clock_gate.u_cell u_port1/u_clock_gate.u_cell u_port2/u_clock_gate.u_cell u_port3/u_clock_gate.u_cell}
foreach gate $expected {
  if {$gate ni $gates} {
    lappend problems "no regional gate $gate"
  }
}
set top_gates [lsearch -all -inline -not -glob $gates u_port*]
if {[llength $top_gates] != 2} {
  lappend problems "the top has [llength $top_gates] regional gates, not 2"
}
if {[llength $gates] == 0} {
  puts "check trunk $corner: FAIL"
  puts "FAIL trunk $corner: no regional gate found"
  exit 1
}

set report [open $report_file w]
puts $report "Trunk arrival at the regional gates and gating checks on their enables,"
puts $report "$corner corner, mode func, 5% OCV, flat netlists with extracted parasitics."
puts $report ""
puts $report [format "%-30s %8s %8s %9s %9s  %s" gate early late setup hold "enable flop"]

set lates {}
foreach gate $gates {
  set clock_pin [get_pins $gate/CLK]
  set enable_pin [get_pins $gate/GATE]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  set setup [get_property $enable_pin slack_max]
  set hold [get_property $enable_pin slack_min]
  set launch [get_full_name [get_property [lindex [find_timing_paths -to $enable_pin -path_delay max] 0] startpoint]]
  regsub {/[^/]+$} $launch {} launch
  puts $report [format "%-30s %8.3f %8.3f %9.3f %9.3f  %s" $gate $early $late $setup $hold $launch]
  dict set lates $gate $late

  if {$setup < 0 || $setup > 1e6} {
    lappend problems [format "gating setup slack %.3f ns on %s" $setup $gate]
  }
  if {$hold < 0 || $hold > 1e6} {
    lappend problems [format "gating hold slack %.3f ns on %s" $hold $gate]
  }
}

set sorted [lsort -real -stride 2 -index 1 $lates]
lassign [lrange $sorted 0 1] first_gate first
lassign [lrange $sorted end-1 end] last_gate last
set window [expr {$last - $first}]
puts $report ""
puts $report [format "trunk window %.3f ns, from %s (%.3f) to %s (%.3f), target %.1f" \
  $window $first_gate $first $last_gate $last $window_limit]
puts [format "trunk %s window %.3f gates %d" $corner $window [llength $gates]]

# the window is a target at the slow corner, the gating checks at both
if {$corner eq "slow" && $window > $window_limit} {
  lappend problems [format "trunk window %.3f ns from %s to %s, target %.1f" $window $first_gate $last_gate $window_limit]
}

# the enables' worst paths, setup then hold
foreach delay {max min} {
  puts $report ""
  close $report
  report_checks -to [get_pins -of_objects [get_cells $gates] -filter "name == GATE"] \
    -path_delay $delay -group_path_count [llength $gates] -endpoint_path_count 1 -digits 3 >> $report_file
  set report [open $report_file a]
}
close $report

set name "trunk $corner"
if {[llength $problems] == 0} {
  puts "check $name: PASS"
  exit 0
}
puts "check $name: FAIL"
foreach problem $problems {
  puts "FAIL $name: $problem"
}
exit 1
