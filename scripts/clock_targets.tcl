# environment: as read_flat.tcl with MODE func, and REPORTS
source scripts/read_flat.tcl

# the specification's limits, judged at the slow corner
set limits {lclk {5.1 0.7} hclk {3.0 0.6}}
set judged [expr {$corner eq "slow"}]
set report [open $::env(REPORTS)/clock_$corner.txt w]
set problems {}

foreach clock {lclk hclk} {
  lassign [dict get $limits $clock] insertion_limit skew_limit

  # late arrival at every register and SRAM clock pin, by level
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    lappend problems "$clock reaches no register"
    continue
  }
  set latest {}
  set earliest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_port\d)/} $name -> partition] ? $partition : "top"}]
    if {![dict exists $latest $level] || $arrival > [lindex [dict get $latest $level] 0]} {
      dict set latest $level [list $arrival $name]
    }
    if {![dict exists $earliest $level] || $arrival < [lindex [dict get $earliest $level] 0]} {
      dict set earliest $level [list $arrival $name]
    }
  }

  puts $report "$clock at the $corner corner, late arrival at [llength $pins] clock pins"
  puts $report [format "%-8s %8s %8s  %s" level earliest latest "latest pin"]
  set high {0 ""}
  set low {1e9 ""}
  foreach level [lsort [dict keys $latest]] {
    lassign [dict get $earliest $level] early
    lassign [dict get $latest $level] late late_pin
    puts $report [format "%-8s %8.3f %8.3f  %s" $level $early $late $late_pin]
    if {$late > [lindex $high 0]} { set high [list $late $late_pin] }
    if {$early < [lindex $low 0]} { set low [dict get $earliest $level] }
  }
  set insertion [lindex $high 0]
  set skew [expr {$insertion - [lindex $low 0]}]
  puts $report [format "insertion %.3f ns at %s" $insertion [lindex $high 1]]
  puts $report [format "skew %.3f ns down to %s\n" $skew [lindex $low 1]]
  puts [format "%s %s insertion %.3f skew %.3f pins %d" $clock $corner $insertion $skew [llength $pins]]

  if {$judged && $insertion > $insertion_limit} {
    lappend problems [format "%s insertion %.3f ns at %s, target %.1f" $clock $insertion [lindex $high 1] $insertion_limit]
  }
  if {$judged && $skew > $skew_limit} {
    lappend problems [format "%s skew %.3f ns (%.3f to %.3f), target %.1f" $clock $skew [lindex $low 0] $insertion $skew_limit]
  }
}
close $report

set name "clock_targets $corner"
if {!$judged} {
  puts "check $name: REPORTED"
  exit [expr {[llength $problems] > 0}]
}
if {[llength $problems] == 0} {
  puts "check $name: PASS"
  exit 0
}
puts "check $name: FAIL"
foreach problem $problems {
  puts "FAIL $name: $problem"
}
exit 1
