# environment: as read_flat.tcl, and CHAINS, the file written for the
# shift simulation: one line a chain with its index, length and the number
# of inverters on its way
source scripts/read_flat.tcl

set block [ord::get_db_block]
set chain_count 18

# scan pins of the flops and scan outputs reached from a net through
# buffers, delay cells and inverters, with the inversions on the way
proc next_stops {net} {
  set stops {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend stops [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_s?df} $cell] && $pin eq "SCD"} {
        lappend stops [list flop $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell]} {
        set flip [expr {[string match sg13g2_inv* $cell] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $flip }
        }
      }
    }
  }
  return $stops
}

set problems {}
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend problems "no port scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  set inversions 0
  set end ""
  set visited {}
  set levels {}
  while {$end eq ""} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set where [expr {$length ? "flop $length" : "scan_in\[$chain\]"}]
      lappend problems "chain $chain: [llength $stops] scan loads after $where: [lmap stop $stops { expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [[lindex $stop 1] getName]} }]"
      break
    }
    lassign [lindex $stops 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited [$object getName]]} {
      lappend problems "chain $chain loops at [$object getName]"
      break
    }
    dict set visited [$object getName] 1
    dict incr levels [expr {[regexp {^([^/]+)/} [$object getName] -> level] ? $level : "top"}]
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$end eq ""} continue
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $end"
    continue
  }
  puts "chain $chain length $length inversions $inversions: [join [lmap {level count} $levels { list $level $count }] {, }]"
  lappend lines "$chain $length $inversions"
}

if {[llength $problems] > 0} {
  puts "check scan_chains: FAIL"
  foreach problem $problems {
    puts "FAIL scan_chains: $problem"
  }
  exit 1
}
set channel [open $::env(CHAINS) w]
puts $channel [join $lines "\n"]
close $channel
puts "check scan_chains: PASS"
