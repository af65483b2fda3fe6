# Clock-to-output of a level's timing views at the slow, typical and fast
# corners, each written in a session of its own. With several corners in
# one session every view gets the slow corner's clock-to-output, which would
# hide hold misses at the chip, so every arc must be faster at the fast
# corner than at the slow one.
# environment: LEVEL, VIEWS (the folder of LEVEL_CORNER.lib)
#
# For each output and clock, the rising_edge or falling_edge arc's cell_rise
# and cell_fall tables: the first entry (least clock slew and load) and the
# largest entry.
set level $::env(LEVEL)

proc arcs {file} {
  set channel [open $file]
  set found {}
  set pin ""
  set related ""
  set type ""
  set table 0
  set collecting 0
  while {[gets $channel line] >= 0} {
    if {$collecting} {
      append text " $line"
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
      set table 1
    } elseif {$table && [regexp {values\s*\((.*)$} $line -> text]} {
      set collecting 1
    }
    if {!$collecting || ![string match {*)*} $text]} continue
    set collecting 0
    set table 0
    if {$type ni {rising_edge falling_edge}} continue
    set values [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [join [regexp -all -inline {"[^"]*"} $text]]]
    if {![llength $values]} continue
    set key [list $pin $related]
    set first [lindex $values 0]
    set most [tcl::mathfunc::max {*}$values]
    if {[dict exists $found $key]} {
      lassign [dict get $found $key] old_first old_most
      set first [expr {max($first, $old_first)}]
      set most [expr {max($most, $old_most)}]
    }
    dict set found $key [list $first $most]
  }
  close $channel
  return $found
}

foreach corner {slow typ fast} {
  dict set views $corner [arcs $::env(VIEWS)/${level}_$corner.lib]
}

set problems {}
set slow [dict get $views slow]
set fast [dict get $views fast]
set typ [dict get $views typ]
if {![dict size $slow]} {
  lappend problems "no clock-to-output arc in ${level}_slow.lib"
}
foreach key [dict keys $slow] {
  foreach other {typ fast} {
    if {![dict exists [dict get $views $other] $key]} {
      lappend problems "${level}_$other.lib lacks the arc [join $key { from }]"
    }
  }
}
set faster 0
foreach key [dict keys $slow] {
  if {![dict exists $fast $key]} continue
  lassign [dict get $slow $key] slow_first slow_most
  lassign [dict get $fast $key] fast_first fast_most
  if {$fast_first < $slow_first && $fast_most < $slow_most} {
    incr faster
  } else {
    lappend problems [format "%s from %s: fast %.3f, %.3f is not below slow %.3f, %.3f" {*}$key $fast_first $fast_most $slow_first $slow_most]
  }
}

# per clock: the range of the first entries over the outputs, at each corner
set clocks [lsort -unique [lmap key [dict keys $slow] { lindex $key 1 }]]
foreach clock $clocks {
  set line "views $level $clock clock-to-output, least slew and load (largest entry):"
  foreach corner {slow typ fast} {
    set firsts {}
    set mosts {}
    dict for {key pair} [dict get $views $corner] {
      if {[lindex $key 1] ne $clock} continue
      lappend firsts [lindex $pair 0]
      lappend mosts [lindex $pair 1]
    }
    if {![llength $firsts]} continue
    append line [format " %s %.3f to %.3f (%.3f) ns;" $corner \
      [tcl::mathfunc::min {*}$firsts] [tcl::mathfunc::max {*}$firsts] [tcl::mathfunc::max {*}$mosts]]
  }
  puts [string trimright $line ";"]
}
puts "views $level: fast below slow on $faster of [dict size $slow] clock-to-output arcs"
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL views $level: $problem"
  }
  exit 1
}
puts "check views $level: PASS"
