# Setup slack at the slow corner of the paths that a spare-cell patch joins,
# for the derivation in the specification's section "Spare cells".
# Environment: LEVEL, DEF (the routed level), SPEF (sign-off's slow-corner
# parasitics), PORT_VIEWS (the partition's views, for the top).
#
# For each control unit of the level's spare settings, and for every
# register of the level, prints the number of register data inputs, their
# worst setup slack in func, and the share whose slack covers the delay of a
# control patch and of a basic patch (SPARE_PATCH, ns). It judges nothing:
# it fails only if it cannot time the level.
source [file join [file dirname [info script]] handoff_libs.tcl]

set level $::env(LEVEL)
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

foreach lef [handoff_lefs $level $::env(PORT_VIEWS)] { read_lef $lef }
read_def $::env(DEF)
foreach lib [handoff_libs $level slow $::env(PORT_VIEWS)] { read_liberty $lib }
read_sdc constraints/$level/func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc report_unit {name cells} {
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  if {[llength $pins] == 0} {
    puts "FAIL spare_slack: no register data input in $name"
    exit 1
  }
  set worst Inf
  set covered {control 0 basic 0}
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} continue
    incr timed
    set worst [expr {min($worst, $slack)}]
    foreach kind {control basic} {
      if {$slack >= [dict get $::patch $kind]} { dict incr covered $kind }
    }
  }
  if {$timed == 0} {
    puts "FAIL spare_slack: no timed register data input in $name"
    exit 1
  }
  puts [format "spare_slack %s %s: %d inputs timed, worst %.3f ns, %.1f%% cover a control patch (%.1f ns), %.1f%% a basic patch (%.1f ns)" \
    $::level $name $timed $worst [expr {100.0 * [dict get $covered control] / $timed}] [dict get $::patch control] \
    [expr {100.0 * [dict get $covered basic] / $timed}] [dict get $::patch basic]]
}

foreach {prefix count} [setting SPARE_CONTROL] {
  report_unit $prefix [get_cells -quiet "[string map {[ \\[ ] \\]} $prefix]*" -filter "ref_name =~ sg13g2_*df*"]
}
report_unit "every register" [get_cells -quiet * -filter "ref_name =~ sg13g2_*df*"]

# recovery at the registers' reset pins, which a spare flop's reset joins
if {[llength [info commands sta::set_recovery_removal_checks_enabled]]} { sta::set_recovery_removal_checks_enabled 1 }
set worst Inf
set timed 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ sg13g2_*df*"] -filter "name == RESET_B"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} continue
  incr timed
  set worst [expr {min($worst, $slack)}]
}
if {$timed == 0} {
  puts "FAIL spare_slack: no reset pin timed for recovery"
  exit 1
}
puts [format "spare_slack %s reset pins: %d timed for recovery, worst %.3f ns" $level $timed $worst]
