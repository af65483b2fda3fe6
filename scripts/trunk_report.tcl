# environment: as read_flat.tcl with MODE func, and REPORTS
source scripts/read_flat.tcl

set window_limit 0.3
file mkdir $::env(REPORTS)
set report_file $::env(REPORTS)/trunk_$corner.txt
set problems {}

# regional gates by name; every other clock gate is a leaf gate below them
# or on the ungated trunk
set regional {
  u_bank_gate.u_cell u_port0/u_clock_gate.u_cell u_port1/u_clock_gate.u_cell
  u_port2/u_clock_gate.u_cell u_port3/u_clock_gate.u_cell u_store_gate.u_cell
}
set found [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] { get_full_name $cell }]]
set gates {}
foreach gate $regional {
  if {$gate in $found} {
    lappend gates $gate
  } else {
    lappend problems "no regional gate $gate"
  }
}
set leaves [lmap gate $found { if {$gate in $regional} continue; set gate }]
if {[llength $gates] < 2} {
  puts "check trunk $corner: FAIL"
  puts "FAIL trunk $corner: [llength $gates] of the 6 regional gates found"
  exit 1
}

proc gate_row {gate} {
  set clock_pin [get_pins $gate/CLK]
  set enable_pin [get_pins $gate/GATE]
  set path [lindex [find_timing_paths -to $enable_pin -path_delay max] 0]
  set launch -
  if {$path ne ""} {
    set launch [get_full_name [get_property $path startpoint]]
    regsub {/[^/]+$} $launch {} launch
  }
  list [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
    [get_property $enable_pin slack_max] [get_property $enable_pin slack_min] $launch
}

set report [open $report_file w]
puts $report "Trunk arrival at the regional gates, clock arrival at the leaf gates and gating"
puts $report "checks on the enables of both, $corner corner, mode func, 5% OCV, flat netlists"
puts $report "with extracted parasitics."
set lates {}
foreach {title members} [list "regional gates" $gates "leaf gates" $leaves] {
  puts $report ""
  puts $report "$title: [llength $members]"
  if {[llength $members] == 0} continue
  puts $report [format "%-52s %8s %8s %9s %9s  %s" gate early late setup hold "enable flop"]
  foreach gate $members {
    lassign [gate_row $gate] early late setup hold launch
    puts $report [format "%-52s %8.3f %8.3f %9.3f %9.3f  %s" $gate $early $late $setup $hold $launch]
    if {$gate in $gates} {
      dict set lates $gate $late
    }

    # an enable without a gating check reads as infinite slack
    if {$setup < 0 || $setup > 1e6} {
      lappend problems [format "gating setup slack %.3f ns on %s" $setup $gate]
    }
    if {$hold < 0 || $hold > 1e6} {
      lappend problems [format "gating hold slack %.3f ns on %s" $hold $gate]
    }
  }
}

set sorted [lsort -real -stride 2 -index 1 $lates]
lassign [lrange $sorted 0 1] first_gate first
lassign [lrange $sorted end-1 end] last_gate last
set window [expr {$last - $first}]
puts $report ""
puts $report [format "trunk window %.3f ns, from %s (%.3f) to %s (%.3f), target %.1f" \
  $window $first_gate $first $last_gate $last $window_limit]
puts [format "trunk %s window %.3f gates %d leaf gates %d" $corner $window [llength $gates] [llength $leaves]]

# the window is a target at the slow corner, the gating checks at both
if {$corner eq "slow" && $window > $window_limit} {
  lappend problems [format "trunk window %.3f ns from %s to %s, target %.1f" $window $first_gate $last_gate $window_limit]
}

# the enables' worst paths, setup then hold
set all_gates [concat $gates $leaves]
foreach delay {max min} {
  puts $report ""
  close $report
  report_checks -to [get_pins -of_objects [get_cells $all_gates] -filter "name == GATE"] \
    -path_delay $delay -group_path_count [llength $all_gates] -endpoint_path_count 1 -digits 3 >> $report_file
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
