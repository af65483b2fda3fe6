# environment: LEVEL, RESULTS (the flow's results folder), MODE, MACROS,
# and SDC in place of constraints/LEVEL/MODE.sdc
set level $::env(LEVEL)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/$mode.sdc"}]
set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "check $name: PASS"
    return
  }
  puts "check $name: FAIL"
  foreach problem [lrange $problems 0 19] {
    puts "FAIL $name: $problem"
  }
  if {[llength $problems] > 20} {
    puts "FAIL $name: [expr {[llength $problems] - 20}] more"
  }
  incr ::failures
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$level eq "drd_top"} {
  read_liberty build/drd_port/abstract/drd_port_slow.lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $sdc

# constraints
set report [file join [file dirname $::env(RESULTS)] check_setup_$mode.txt]
check_setup -verbose > $report
set channel [open $report]
set problems [lsearch -all -inline -regexp [split [read $channel] "\n"] {^Warning}]
close $channel
verdict "constraints $mode" $problems

if {$mode ne "func"} {
  exit [expr {$failures > 0}]
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} {
  lappend problems "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}
verdict macros $problems

# supplies
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend problems "no net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net grid: $message"
  }
}
verdict supplies $problems


exit [expr {$failures > 0}]
