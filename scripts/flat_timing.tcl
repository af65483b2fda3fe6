# environment: as read_flat.tcl, and REPORTS for the path reports
source scripts/read_flat.tcl

set name flat_${corner}_${mode}
file mkdir $::env(REPORTS)
set problems {}

# setup at the slow corner keeps 5% of the LCLK period (specification,
# section "Area")
set floor [expr {[info exists ::env(SETUP_FLOOR)] ? $::env(SETUP_FLOOR) : 0.402}]

# worst paths and every failing endpoint, for setup and for hold
foreach {check delay} {setup max hold min} {
  set base $::env(REPORTS)/${name}_$check
  report_checks -path_delay $delay -group_path_count 10 -digits 3 > $base.txt
  report_checks -path_delay $delay -format end -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -digits 3 > ${base}_endpoints.txt

  set channel [open ${base}_endpoints.txt]
  set failing {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-?\S+ \(VIOLATED\)$} $line -> endpoint]} {
      set level [expr {[regexp {^(u_port\d)/} $endpoint -> partition] ? $partition : "top"}]
      set pin [expr {[string first / $endpoint] < 0 ? "port" : [lindex [split $endpoint /] end]}]
      dict incr failing "$level $pin"
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed endpoint line in ${base}_endpoints.txt: $line"
    }
  }
  close $channel

  set slack [sta::worst_slack -$delay]
  set endpoints [tcl::mathop::+ 0 {*}[dict values $failing]]
  puts [format "%s %s wns %.3f failing_endpoints %d" $name $check $slack $endpoints]
  dict for {where count} $failing {
    puts [format "%s %s failing %s pins %d" $name $check $where $count]
  }

  # a slack this large means that nothing was timed
  if {$slack > 1e6} {
    lappend problems "no $check check was timed"
  } elseif {$slack < 0} {
    lappend problems [format "%s slack %.3f ns at %d endpoints" $check $slack $endpoints]
  } elseif {$check eq "setup" && $corner eq "slow" && $slack < $floor} {
    lappend problems [format "setup slack %.3f ns, below the floor of %.3f ns" $slack $floor]
  }
  if {($slack < 0) != ($endpoints > 0)} {
    lappend problems "$check: worst slack and the endpoint list disagree"
  }
}
puts [format "%s setup_tns %.3f" $name [sta::total_negative_slack -max]]

if {[llength $problems] == 0} {
  puts "check $name: PASS"
  exit 0
}
puts "check $name: FAIL"
foreach problem $problems {
  puts "FAIL $name: $problem"
}
exit 1
