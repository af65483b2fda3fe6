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
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  puts "FAIL spare_slack: CORNER $corner is neither slow nor fast"
  exit 1
}
foreach lib [handoff_libs $level $corner $::env(PORT_VIEWS)] { read_liberty $lib }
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

# pins that a patch (ECO_PATCH) joined: D and RESET_B of each spare flop in
# use, and each register pin that a spare gate takes over
if {[info exists ::env(ECO_PATCH)]} {
  if {[catch {exec python3 -c {
import json, sys
for gate in json.load(open(sys.argv[1]))["gates"]:
    for pin, source in gate["pins"].items():
        print(gate["instance"], gate["cell"], pin, source)
  } $::env(ECO_PATCH)} entries]} {
    puts "FAIL spare_slack: cannot read the patch $::env(ECO_PATCH): [lindex [split [string trim $entries] \n] end]"
    exit 1
  }
  set joined {}
  foreach entry [split $entries \n] {
    lassign [split $entry] gate cell pin source
    if {[string match sg13g2_*df* $cell] && $pin in {D RESET_B}} {
      lappend joined [list $gate $gate $pin ""]
    } elseif {[regexp {^take:(.*)/([^/]+)$} $source -> register register_pin]} {
      # the layout's register names carry the synthesized flop's suffix, which
      # some tie cells share
      lappend joined [list $register "[string map {[ \\[ ] \\]} $register]\$_DFF*" $register_pin $gate]
    }
  }
  if {[llength $joined] == 0} {
    puts "FAIL spare_slack: the patch $::env(ECO_PATCH) joins no pin"
    exit 1
  }

  set problems {}
  foreach item $joined {
    lassign $item name pattern pin gate
    set cells [get_cells -quiet $pattern -filter "ref_name =~ sg13g2_*df*"]
    set pins [get_pins -quiet -of_objects $cells -filter "name == $pin"]
    if {[llength $cells] != 1 || [llength $pins] != 1} {
      lappend problems "$name/$pin matches [llength $cells] flops of the layout"
      continue
    }
    set name [get_full_name $pins]

    # the pin must be on the gate's output, or for a spare flop off its tie
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction == output"]
    set sources [lmap driver $drivers { get_full_name [get_cells -of_objects $driver] }]
    set masters [lmap driver $drivers { get_property [get_cells -of_objects $driver] ref_name }]
    if {$gate ne "" && $gate ni $sources} {
      lappend problems "$name is not driven by $gate"
      continue
    }
    if {$gate eq "" && ([llength $drivers] == 0 || [lsearch -glob $masters sg13g2_tie*] >= 0)} {
      lappend problems "$name is still on its tie"
      continue
    }

    if {$corner eq "slow"} {
      set kind [expr {$pin eq "RESET_B" ? "recovery" : "setup"}]
      set slack [get_property $pins slack_max]
    } else {
      set kind [expr {$pin eq "RESET_B" ? "removal" : "hold"}]
      set slack [get_property $pins slack_min]
    }
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend problems "$name is not timed for $kind"
      continue
    }
    puts [format "spare_slack %s joined %s: %s %.3f ns" $level $name $kind $slack]
    if {$slack < 0} { lappend problems [format "%s: %s slack %.3f ns" $name $kind $slack] }
  }
  foreach problem $problems {
    puts "FAIL spare_slack: $problem"
  }
  if {[llength $problems]} { exit 1 }
}
