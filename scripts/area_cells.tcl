# Every standard cell of a routed level with what the area breakdown
# (scripts/area_breakdown.py) needs: master, area, place, worst setup slack
# at the slow corner in func through its outputs, and for a buffer, inverter
# or delay cell the net at the root of its chain and the first cell past it.
# Environment: LEVEL, DEF (the routed level), SPEF (slow-corner
# parasitics), PORT_VIEWS (the partition's views, for the top), OUT.
source [file join [file dirname [info script]] handoff_libs.tcl]

set level $::env(LEVEL)
foreach lef [handoff_lefs $level $::env(PORT_VIEWS)] { read_lef $lef }
read_def $::env(DEF)
foreach lib [handoff_libs $level slow $::env(PORT_VIEWS)] { read_liberty $lib }
read_sdc constraints/$level/func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)} $master
}
set block [ord::get_db_block]

# the driver of an instance's first signal input: instance and net
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# root: walk up through repeaters to the net a non-repeater (or a port) drives
proc root_net {inst} {
  set net [input_net $inst]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![repeater [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [input_net $driver]
  }
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}
# sink: walk down single-load repeater chains to the first other cell pin
proc sink_pin {inst} {
  set net [output_net $inst]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} {
      foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
      return "-"
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[llength $loads] > 1 || ![repeater [[$next getMaster] getName]]} {
      return "[$next getName]/[[$load getMTerm] getName]"
    }
    set net [output_net $next]
  }
  return "-"
}

set channel [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set mname [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  lassign [$inst getLocation] x y
  set slack Inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set value [get_property $pin slack_max]
    if {$value ne "" && [string is double -strict $value] && $value < 1e20} {
      set slack [expr {min($slack, $value)}]
    }
  }
  set root -
  set sink -
  if {[repeater $mname]} {
    set root [root_net $inst]
    set sink [sink_pin $inst]
  }
  puts $channel [join [list $name $mname [format %.4f $area] [format %.2f [um $x]] [format %.2f [um $y]] \
    [expr {$slack eq "Inf" ? "inf" : [format %.4f $slack]}] $root $sink] "\t"]
  incr count
}
close $channel

# repeater trees: for each net that a non-repeater or a port drives and that
# feeds a repeater, the repeaters below it, their area and the other cell
# pins (sinks) that the tree reaches; clock trees are left out
proc tree {net} {
  set repeaters 0
  set area 0.0
  set sinks 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[repeater [$master getName]]} {
        if {[regexp {^(clkbuf|lclk_|hclk_)} [$inst getName]]} { return {} }
        incr repeaters
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        incr sinks
      }
    }
    incr sinks [llength [$current getBTerms]]
  }
  list $repeaters $area $sinks
}
set channel [open $::env(OUT).trees w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [repeater [[$driver getMaster] getName]]} continue
  set feeds 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [[[$iterm getInst] getMaster] getName]]} { set feeds 1; break }
  }
  if {!$feeds} continue
  set found [tree $net]
  if {![llength $found]} continue
  lassign $found repeaters area sinks
  puts $channel [join [list [$net getName] [expr {$driver eq "NULL" ? "port" : [[$driver getMaster] getName]}] $repeaters [format %.2f $area] $sinks] "\t"]
}
close $channel
puts "area_cells $level: $count cells"
