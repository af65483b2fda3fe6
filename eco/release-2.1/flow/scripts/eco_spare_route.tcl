# environment: PATCHED_DEF, NETS (the patch's nets by category), PORT_VIEWS,
# LAYERS (such as Metal2-Metal4), THREADS, OUT (DEF), DRC (the router's
# violations)
source scripts/handoff_libs.tcl

foreach lef [handoff_lefs drd_top $::env(PORT_VIEWS)] {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set route {}
set file [open $::env(NETS)]
foreach line [split [read $file] "\n"] {
  # net names keep the escapes of the DEF, so no list parsing
  set words [split [string trim $line] " "]
  if {[llength $words] != 2} {
    continue
  }
  dict set route [lindex $words 1] [list [lindex $words 0]]
}
close $file

# every wire that the patch keeps becomes a fixed special wire, since the
# router rips and moves regular wires near a change, whatever their type
proc make_special {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      set made [odb::dbSBox_create $special $via $x $y NONE]
      set check [$made getBox]
      if {[$check xMin] != [$shape xMin] || [$check yMax] != [$shape yMax]} {
        error "via [$via getName] of [$net getName] moved from [$shape xMin] [$shape yMin]"
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set category [expr {[dict exists $route $name] ? [lindex [dict get $route $name] 0] : "held"}]
  if {$category ne "held"} {
    continue
  }
  incr shapes [make_special $net]
  $net setSpecial
  incr held
}
puts "eco_spare_route: $held nets held as special wiring ($shapes shapes), [dict size $route] nets to route"

set_routing_layers -signal $::env(LAYERS)
global_route -verbose
lassign [split $::env(LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(DRC) -verbose 1

# the patch's nets must all be routed now
set unrouted {}
dict for {name entry} $route {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco_spare_route: not routed: $unrouted"
}
# only the patch's wiring is written, because some held shapes (odd in both
# directions) have no form in a DEF's special wiring
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $::env(OUT)
puts "eco_spare_route: routed [dict size $route] nets on $::env(LAYERS)"
