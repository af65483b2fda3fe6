# usage: tclsh handoff_lef_pins.tcl REFERENCE LEF: LEF must have the outline
# of REFERENCE and the same pins, each with its direction, use, layers and
# shapes. Antenna data and obstructions may differ.
proc outline_and_pins {file} {
  set channel [open $file]
  set size ""
  set pins {}
  set pin ""
  set layer ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$pin eq ""} {
      if {$key eq "SIZE"} {
        set size [format "%.3f x %.3f" [lindex $words 1] [lindex $words 3]]
      } elseif {$key eq "PIN"} {
        set pin [lindex $words 1]
        dict set pins $pin {}
      }
      continue
    }
    switch -- $key {
      END {
        if {[lindex $words 1] eq $pin} { set pin "" }
      }
      DIRECTION - USE {
        dict lappend pins $pin [join [lrange $words 0 1]]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        dict lappend pins $pin "$layer [lmap value [lrange $words 1 4] { format %.3f $value }]"
      }
    }
  }
  close $channel
  dict for {pin shapes} $pins {
    dict set pins $pin [lsort $shapes]
  }
  list $size $pins
}

lassign $argv reference lef
lassign [outline_and_pins $reference] reference_size reference_pins
lassign [outline_and_pins $lef] size pins

set problems {}
if {![dict size $reference_pins]} {
  lappend problems "$reference has no pins"
}
if {$size ne $reference_size} {
  lappend problems "outline $size, not $reference_size"
}
dict for {pin shapes} $reference_pins {
  if {![dict exists $pins $pin]} {
    lappend problems "pin $pin is missing"
  } elseif {[dict get $pins $pin] ne $shapes} {
    set moved [lindex [lmap shape [dict get $pins $pin] { if {$shape in $shapes} continue; set shape }] 0]
    lappend problems "pin $pin differs: $moved"
  }
}
foreach pin [dict keys $pins] {
  if {![dict exists $reference_pins $pin]} {
    lappend problems "pin $pin is new"
  }
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL handoff_lef_pins [file tail $lef]: $problem"
  }
  exit 1
}
puts "handoff_lef_pins [file tail $lef]: outline $size and [dict size $pins] pins as in $reference"
