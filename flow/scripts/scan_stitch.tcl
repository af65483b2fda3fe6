set block [ord::get_db_block]

proc scan_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return [lsort -unique $flops]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst
}

# down the west half of a column and back up the east half
proc serpentine {flops band} {
  set placed [lsort -real -index 0 [lmap inst $flops { location $inst }]]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  set order {}
  foreach side {west east} direction {-decreasing -increasing} {
    set rows {}
    foreach item [set $side] {
      dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
    }
    set flip 0
    foreach key [lsort -integer $direction [dict keys $rows]] {
      set sense [expr {$flip ? "-decreasing" : "-increasing"}]
      foreach item [lsort -real -index 0 $sense [dict get $rows $key]] {
        lappend order [lindex $item 2]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc first_stage {inst} {
  string match *stage1* [$inst getName]
}

proc stitch {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set count [llength $flops]
  if {$count == 0} {
    utl::error FLW 912 "chain $scan_in has no flops"
  }
  # move a synchronizer's first stage away from the end of the chain
  set last [expr {$count - 1}]
  while {$last > 0 && [first_stage [lindex $flops $last]]} {
    incr last -1
  }
  if {$last != $count - 1} {
    set moved [lindex $flops $last]
    set flops [linsert [lreplace $flops $last $last] end $moved]
  }

  set previous [port_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # the RTL ties the scan output low until now
  set bterm [$block findBTerm $scan_out]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
  utl::info FLW 913 "chain $scan_in to $scan_out: $count flops"
}

# spread a clock's flops over columns of equal count, one chain each
proc columns {flops count} {
  set placed [lsort -real -index 0 [lmap inst $flops { location $inst }]]
  set size [expr {int(ceil([llength $placed] / double($count)))}]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    lappend groups [lmap item [lrange $placed [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] { lindex $item 2 }]
  }
  return $groups
}

set band 15.12
set total 0
foreach {clock first_chain count} $::env(SCAN_CHAINS) {
  set flops [scan_flops $clock]
  incr total [llength $flops]
  set chain $first_chain
  foreach group [columns $flops $count] {
    stitch [serpentine $group $band] "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
  }
}

set unchained 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained > 0} {
  utl::error FLW 914 "$unchained scan flops are on no chain"
}
utl::info FLW 915 "$total scan flops on chains"
