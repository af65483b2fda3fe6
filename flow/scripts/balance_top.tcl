# the trees below the taps are built against the partitions' latency from
# their views, while the trees behind the top's two gates and the hclk tree
# are built alone and come out early: each gets buffers at its root until
# its registers' mean arrival meets that of the tap trees. The hclk tree is
# matched too because in shift both trees carry tclk, and the paths between
# them are then timed on one clock
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {![[$inst getMaster] isBlock] || [string match RM_* $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set pin [get_pins [string map {[ \\[ ] \\]} $sink]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $sinks]}
}

set block [ord::get_db_block]
set reference {}
foreach net [$block getNets] {
  if {[string match lclk_leaf_\[0-9\] [$net getName]]} { lappend reference {*}[clock_sinks $net] }
}
set reference_mean [mean_arrival $reference]

set roots {}
foreach gate {u_store_gate.u_cell u_bank_gate.u_cell} {
  dict set roots $gate [get_name [get_nets -of_objects [get_pins $gate/GCLK]]]
}
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set mux [$iterm getInst]
  if {[string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    dict set roots [$mux getName] [[[$mux findITerm X] getNet] getName]
  }
}

# a gated tree that spans the strip routes later against its estimate than
# the tap trees do, so its target is earlier by the allowance measured
set allowances $::env(BALANCE_ALLOWANCE)
set latest $::env(BALANCE_LATEST)
dict for {driver name} $roots {
  set net [$block findNet $name]
  set sinks [clock_sinks $net]
  set added {}
  set target [expr {$reference_mean - ([dict exists $allowances $driver] ? [dict get $allowances $driver] : 0.0)}]
  if {[dict exists $latest $driver]} {
    set target [expr {min($target, [dict get $latest $driver])}]
  }
  set mean [mean_arrival $sinks]
  set step 0.0
  set steps {}
  while {$mean < $target - $::env(BALANCE_TOLERANCE) && [llength $added] < 40} {
    # stop short when the last buffer's step would overshoot the target by
    # more than the tree now falls short of it
    if {$mean + $step - $target > $target - $mean} break
    lappend added [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -net $name -buffer_name ${driver}_balance]
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $sinks]
    set step [expr {$mean - $previous}]
    lappend steps [format %.3f $step]
  }
  foreach buffer $added {
    set_dont_touch $buffer
  }
  utl::info FLW 985 [format "%s: %d buffers, mean arrival %.3f ns against %.3f ns, steps %s" $driver [llength $added] [mean_arrival $sinks] $target $steps]
}

# the flow times function only, where the crossings between the two trees
# have no hold check, but in shift both trees carry tclk and their match is
# all the hold these paths get: the first stage of each synchronizer fed
# from the other tree gets a delay cell at its input
set delayed 0
foreach flop [get_cells -hierarchical -filter "is_sequential == true"] {
  if {![string match *_sync.stage1* [get_full_name $flop]]} continue
  set data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  set driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set source [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "is_register_clock == true"]
  set own [get_pins -of_objects $flop -filter "is_register_clock == true"]
  if {[llength $source] == 0} continue
  if {[lsort [lmap c [get_property $source clocks] {get_name $c}]] eq [lsort [lmap c [get_property $own clocks] {get_name $c}]]} continue
  set_dont_touch [insert_buffer -buffer_cell $::env(CROSSING_DELAY_CELL) -load_pins $data -buffer_name crossing_delay_$delayed]
  incr delayed
}
utl::info FLW 987 "$delayed synchronizer inputs between the two trees delayed"

# register inputs that cover their patch keep it (patch_room.tcl)
source [file join [file dirname [info script]] patch_room.tcl]

repair_timing_helper
detailed_placement
