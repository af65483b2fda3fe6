# tclsh scripts/sim_netlist.tcl NETLIST OUT
# Verilog keeps instance and net names in one name space, and the router may
# give a buffer the name of the net that it drives (the trunk taps), which a
# simulator refuses. Such instances get a suffix in the copy that is simulated.
lassign $argv netlist out

set channel [open $netlist]
set lines [split [read $channel] "\n"]
close $channel

set nets {}
foreach line $lines {
  if {[regexp {^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s+)?(\S+)\s*;} $line -> net]} {
    dict set nets $net 1
  }
}

set renamed 0
set result {}
foreach line $lines {
  if {[regexp {^(\s*[A-Za-z_]\w*\s+)([A-Za-z_]\w*)(\s+\(.*)$} $line -> head name tail] && [dict exists $nets $name]} {
    set line "$head${name}_cell$tail"
    incr renamed
  }
  lappend result $line
}

set channel [open $out w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "[file tail $netlist]: $renamed instances renamed"
