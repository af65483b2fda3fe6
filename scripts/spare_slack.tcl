# Setup slack at the slow corner of the paths that a spare-cell patch joins
# (specification, section "Spare cells"), held to release 3.0's reach.
# Environment: LEVEL, DEF (the routed level), SPEF (sign-off's slow-corner
# parasitics), PORT_VIEWS (the partition's views, for the top), and
# PATCH_INPUTS_OUT with PATCH_SOURCE to write the top's list of patch inputs.
source [file join [file dirname [info script]] handoff_libs.tcl]

set level $::env(LEVEL)
set failures 0
proc fail {message} {
  puts "FAIL spare_slack $::level: $message"
  incr ::failures
}

proc setting {name} {
  set channel [open flow/$::level/config.mk]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "flow/$::level/config.mk sets no $name"
  }
  string trim $value
}
set patch [setting SPARE_PATCH]
set control_patch [dict get $patch control]
set units [setting SPARE_CONTROL]

# floors
# a share is compared as printed, rounded to one decimal, since release 3.0's
# figures exist only in that form
set floor_file flow/$level/spare_reach.txt
if {![file exists $floor_file]} {
  fail "no floor table $floor_file"
  exit 1
}
set floors {}
set channel [open $floor_file]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(control|basic)\s+(\d+\.\d)\s+(\S.*)$} $line -> kind share unit]
      || ($unit ne "every register" && ![dict exists $units $unit])} {
    fail "cannot read \"$line\" in $floor_file"
    exit 1
  }
  dict set floors $unit $kind $share
}
close $channel
foreach {unit count} $units {
  if {![dict exists $floors $unit control]} {
    fail "$floor_file has no control floor for $unit"
    exit 1
  }
}
if {![dict exists $floors "every register" basic]} {
  fail "$floor_file has no basic floor for every register"
  exit 1
}

set_thread_count 4
foreach lef [handoff_lefs $level $::env(PORT_VIEWS)] { read_lef $lef }
read_def $::env(DEF)
foreach lib [handoff_libs $level slow $::env(PORT_VIEWS)] { read_liberty $lib }
read_sdc constraints/$level/func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc timed_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
    return ""
  }
  return $slack
}

proc report_unit {name cells} {
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  if {[llength $pins] == 0} {
    fail "no register data input in $name"
    exit 1
  }
  set worst Inf
  set covered {control 0 basic 0}
  set timed 0
  foreach pin $pins {
    set slack [timed_slack $pin]
    if {$slack eq ""} continue
    incr timed
    set worst [expr {min($worst, $slack)}]
    foreach kind {control basic} {
      if {$slack >= [dict get $::patch $kind]} { dict incr covered $kind }
    }
  }
  if {$timed == 0} {
    fail "no timed register data input in $name"
    exit 1
  }
  set shares {}
  foreach kind {control basic} {
    dict set shares $kind [format %.1f [expr {100.0 * [dict get $covered $kind] / $timed}]]
  }
  puts [format "spare_slack %s %s: %d inputs timed, worst %.3f ns, %s%% cover a control patch (%.1f ns), %s%% a basic patch (%.1f ns)" \
    $::level $name $timed $worst [dict get $shares control] [dict get $::patch control] \
    [dict get $shares basic] [dict get $::patch basic]]

  if {[dict exists $::floors $name]} {
    dict for {kind floor} [dict get $::floors $name] {
      if {[dict get $shares $kind] < $floor} {
        fail "$name: [dict get $shares $kind]% cover a $kind patch, release 3.0 had $floor%"
      }
    }
  }
}

foreach {prefix count} $units {
  report_unit $prefix [get_cells -quiet "[string map {[ \\[ ] \\]} $prefix]*" -filter "ref_name =~ sg13g2_*df*"]
}
report_unit "every register" [get_cells -quiet * -filter "ref_name =~ sg13g2_*df*"]

# patch inputs list
# release 1.1's counter rule and release 2.1's STORE flag were metal-only
# changes on these registers, so each of their inputs that covered the
# control patch is listed and must go on covering it
if {[info exists ::env(PATCH_INPUTS_OUT)]} {
  set registers {
    {gen_window[*].u_window_control.completed_q[*]*} 64
    {gen_window[*].u_window_control.dropped_q[*]*} 64
    {gen_window[*].u_window_control.strobe_errors_q[*]*} 64
    {gen_window[*].u_window_control.list_lost_q[*]*} 64
    {gen_window[*].u_window_control.queue_full_count_q[*]*} 64
    {u_report_store.dropped_q[*]*} 16
    {u_report_store.level_q[*]*} 9
    {u_report_store.overflow_q*} 1
    {u_report_store.high_water_q*} 1
    {u_register_bank.read_data_q[16]*} 1
    {u_register_bank.read_data_q[17]*} 1
  }
  set rows {}
  set measured 0
  foreach {pattern count} $registers {
    set cells [get_cells -quiet [string map {[ \\[ ] \\]} $pattern] -filter "ref_name =~ sg13g2_*df*"]
    set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
    if {[llength $pins] != $count} {
      fail "$pattern has [llength $pins] register data inputs, not $count"
      exit 1
    }
    foreach pin $pins {
      set slack [timed_slack $pin]
      if {$slack eq ""} {
        fail "[get_full_name $pin] is not timed"
        exit 1
      }
      incr measured
      if {$slack >= $control_patch} {
        lappend rows [format "%s %.3f" [get_full_name $pin] $slack]
      }
    }
  }
  set channel [open $::env(PATCH_INPUTS_OUT) w]
  puts $channel "# register data inputs that the event counters' and the STORE register's"
  puts $channel "# metal-only changes join, with their setup slack in ns at the slow corner,"
  puts $channel "# where it covers the control patch ($control_patch ns): [llength $rows] of $measured inputs, from"
  puts $channel "# $::env(PATCH_SOURCE)"
  puts $channel "# written by scripts/spare_slack.tcl with PATCH_INPUTS_OUT set"
  puts $channel [join [lsort $rows] \n]
  close $channel
  puts "spare_slack $level patch inputs: [llength $rows] of $measured cover a control patch, written to $::env(PATCH_INPUTS_OUT)"
}

# listed inputs
if {$level eq "drd_top"} {
  set list_file flow/$level/patch_inputs.txt
  if {![file exists $list_file]} {
    fail "no list of patch inputs $list_file"
    exit 1
  }
  set listed 0
  set below 0
  set worst Inf
  set channel [open $list_file]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+) (-?\d+\.\d+)$} $line -> name reference]} {
      fail "cannot read \"$line\" in $list_file"
      exit 1
    }
    incr listed
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      fail "listed input $name is not in the layout"
      continue
    }
    set slack [timed_slack $pin]
    if {$slack eq ""} {
      fail "listed input $name is not timed"
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < $control_patch} {
      fail [format "%s slack %.3f ns, below the control patch (%.1f ns), release 3.0 had %.3f ns" $name $slack $control_patch $reference]
      incr below
    }
  }
  close $channel
  if {$listed == 0} {
    fail "$list_file lists no input"
    exit 1
  }
  puts [format "spare_slack %s patch inputs: %d listed, worst %.3f ns, %d below the control patch (%.1f ns)" \
    $level $listed $worst $below $control_patch]
}

# recovery at the registers' reset pins, which a spare flop's reset joins
if {[llength [info commands sta::set_recovery_removal_checks_enabled]]} { sta::set_recovery_removal_checks_enabled 1 }
set worst Inf
set timed 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ sg13g2_*df*"] -filter "name == RESET_B"] {
  set slack [timed_slack $pin]
  if {$slack eq ""} continue
  incr timed
  set worst [expr {min($worst, $slack)}]
}
if {$timed == 0} {
  fail "no reset pin timed for recovery"
  exit 1
}
puts [format "spare_slack %s reset pins: %d timed for recovery, worst %.3f ns" $level $timed $worst]

if {$failures > 0} {
  puts "spare_slack $level: FAIL, $failures findings"
  exit 1
}
puts "spare_slack $level: PASS"
