# Reads every corner's Liberty files of one level in one session of plain
# OpenSTA, as a chip team would, and fails if two libraries share a name or
# if a view of the level is not named LEVEL_CORNER.
# environment: LEVEL, CORNERS, HANDOFF (the folder of the level's views)
source scripts/handoff_libs.tcl

set level $::env(LEVEL)
set handoff $::env(HANDOFF)

set files {}
foreach corner $::env(CORNERS) {
  lappend files {*}[handoff_libs $level $corner $handoff] $handoff/${level}_$corner.lib
}
set files [lsort -unique $files]
foreach file $files {
  read_liberty $file
}

set names {}
foreach library [get_libs *] {
  dict lappend names [get_name $library] [file tail [get_property $library filename]]
}
set problems {}
dict for {name tails} $names {
  puts "readback: library $name from [join $tails {, }]"
  if {[llength $tails] > 1} {
    lappend problems "library $name is named in [join $tails { and }]"
  }
}
foreach corner $::env(CORNERS) {
  set name ${level}_$corner
  if {![dict exists $names $name] || "$name.lib" ni [dict get $names $name]} {
    lappend problems "$name.lib does not name its library $name"
  }
}

puts "readback: libraries $level: [dict size $names] names in [llength $files] files"
foreach problem $problems {
  puts "FAIL readback libraries $level: $problem"
}
exit [expr {[llength $problems] > 0}]
