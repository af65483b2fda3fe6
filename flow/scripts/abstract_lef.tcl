# tclsh flow/scripts/abstract_lef.tcl IN OUT

# the partition uses TopMetal1 for its straps alone, which its pins already
# describe, so the TopMetal1 blockage goes and the top's straps can meet them
lassign $argv in out
set channel [open $in]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set in_obs 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skipping 0 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "TopMetal1"}]
  }
  if {!$skipping} { lappend kept $line }
}

set channel [open $out w]
puts -nonewline $channel [join $kept "\n"]
close $channel
