source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

proc eco_fail {text} {
  puts "FAIL eco: $text"
  exit 1
}

proc note {text} {
  puts "eco: $text ([expr {[clock seconds] - $::started}] s)"
}

# the patch
set patch [open $::env(ECO_PATCH)]
set cells {}
set connections {}
set registers {}
set removals {}
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell { lappend cells [lrange $fields 1 end] }
    connect { lappend connections [lrange $fields 1 end] }
    register { lappend registers [lrange $fields 1 end] }
    remove { lappend removals [lrange $fields 1 end] }
    default { eco_fail "unread patch line: $line" }
  }
}
close $patch
if {[llength $cells] == 0 || [llength $registers] == 0} {
  eco_fail "$::env(ECO_PATCH) holds no cells or no registers"
}

remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# routing as the flow set it up
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# new cells, each at the register that it was copied for
set new_cells {}
foreach cell $cells {
  lassign $cell name master_name register
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set owner [$block findInst $register]
  if {$owner eq "NULL"} {
    eco_fail "no register $register"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_fail "cell $name exists already"
  }
  lassign [$owner getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

foreach connection $connections {
  lassign $connection name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $name/$pin"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# the flow puts an antenna diode beside each gate that a partition drives,
# which this patch does not do, so no new gate may be driven by one
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
        eco_fail "[$inst getName]/[[$iterm getMTerm] getName] is driven by [[$driver getInst] getName]"
      }
    }
  }
}

# each changed register onto its new cone
foreach register $registers {
  lassign $register name new_net old_net
  set iterm [[$block findInst $name] findITerm D]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [[$block findNet $old_net] getName]} {
    eco_fail "$name/D is not on $old_net"
  }
  $iterm disconnect
  touch $net
  $iterm connect [find_net $new_net]
}
note "[llength $new_cells] cells added, [llength $registers] registers rewired"

# gates of the old cones that drive nothing now, with the antenna diodes on
# their nets
set swept 0
set diodes 0
foreach removal $removals {
  lassign $removal name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    eco_fail "no cell $name of $master_name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp" && [$other isInputSignal]} {
          eco_fail "$name drives [[$other getInst] getName]/[[$other getMTerm] getName], so it is not dead"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        eco_fail "$name drives a port"
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  incr swept
  foreach net $nets {
    set loads 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach other [$net getITerms] {
        odb::dbInst_destroy [$other getInst]
        incr diodes
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      touch $net
    }
  }
}
note "$swept gates swept, $diodes antenna diodes with them"

# new cells legalized around every start cell, which stays locked
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement -verbose
global_connect

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}

# the touched nets routed again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$route_args
note "routed"

# antennas on the rerouted nets, repaired and routed again up to three times
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.rpt]
  note "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set file [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
set file [open $::env(REPORTS_DIR)/eco_removed.txt w]
foreach name [lsort [dict keys $start_cells]] {
  if {[$block findInst $name] eq "NULL"} {
    puts $file $name
  }
}
close $file
note "[dict size $touched] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
