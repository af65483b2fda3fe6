# tclsh tools/drop_output.tcl NETLIST PORT OUT
lassign $argv netlist port out

set channel [open $netlist]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^)]*)\)\s*;} $text -> list]} {
  puts stderr "$netlist has no module header"
  exit 1
}
lassign $list first last
set ports [lmap name [split [string range $text $first $last] ","] { string trim $name }]
set kept [lsearch -all -inline -not -exact $ports $port]
if {[llength $kept] == [llength $ports]} {
  puts stderr "$netlist lists no port $port"
  exit 1
}
set text [string replace $text $first $last [join $kept ",\n    "]]

if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
  puts stderr "$netlist declares no output $port"
  exit 1
}

set channel [open $out w]
puts -nonewline $channel $text
close $channel
