# usage: tclsh handoff_liberty.tcl IN OUT LEVEL LIBRARY: copies the timing
# view IN of LEVEL to OUT with its library named LIBRARY; the cell keeps the
# level's name, which the netlists instantiate
lassign $argv in out level library

proc fail {message} {
  puts "FAIL handoff_liberty: $message"
  exit 1
}

set channel [open $in]
set lines [split [read $channel] "\n"]
close $channel

# the library group, and any other mention of the level's name, which could
# be a reference to the library that must be renamed with it
set groups {}
set others {}
set number 0
foreach line $lines {
  if {[regexp {^\s*library\s*\(\s*"?([^"\s)]+)"?\s*\)} $line -> name]} {
    lappend groups [list $number $name]
  } elseif {[regexp "\\m$level\\M" $line] && ![regexp "^\\s*cell\\s*\\(\\s*\"?$level\"?\\s*\\)" $line]} {
    lappend others [expr {$number + 1}]
  }
  incr number
}
if {[llength $groups] != 1} {
  fail "$in has [llength $groups] library groups, not one"
}
lassign [lindex $groups 0] index name
if {$name ne $level} {
  fail "$in names its library $name, not $level"
}
if {[llength $others]} {
  fail "$in names $level on line [join [lrange $others 0 9] {, }] besides its library and its cell"
}

regsub {(library\s*\(\s*"?)[^"\s)]+} [lindex $lines $index] "\\1$library" renamed
lset lines $index $renamed
set channel [open $out.new w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $out.new $out
puts "handoff_liberty [file tail $out]: library $library"
