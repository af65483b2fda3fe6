# Patch room: after the clock tree, a register input whose setup slack
# covers its patch keeps it through the later repair and sizing. The sizing
# before detailed routing takes every path down to the flow's margin, which
# in run area-3 left the report store's data registers at 0.97 ns against
# the control patch of 1.8 ns where the same paths had 2.5 ns in run
# signoff-20. What the sizing needs on a path is the larger of the setup
# floor and its unit's patch delay (specification, section "Area"): each
# such input is bounded its patch short of its clock's period on the paths
# from that clock, so the repair's margin applies on top of the patch.
# Inputs of the control units (SPARE_CONTROL) take the control patch, every
# other register input the basic patch (SPARE_PATCH); an input that does
# not cover its patch now is left as it is. Crossings keep their own bounds
# (flow.sdc, patch.sdc). Sourced by the clock tree stage's hook.
source [file join [file dirname [info script]] spare_kinds.tcl]

set patch $::env(SPARE_PATCH)
set prefixes {}
foreach {prefix count} $::env(SPARE_CONTROL) { lappend prefixes $prefix }

estimate_parasitics -placement
set groups {}
set kept 0
set short 0
foreach cell [get_cells -hierarchical -filter "is_sequential == true"] {
  set name [get_full_name $cell]
  if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
  if {[spare_cluster_of $name] ne ""} continue
  set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"]
  if {[llength $data] != 1 || [llength $clock_pin] != 1} {
    utl::error FLW 975 "patch room: register $name has no single data and clock pin"
  }
  set clocks [lmap c [get_property $clock_pin clocks] { get_name $c }]
  if {[llength $clocks] != 1} continue
  set kind basic
  set plain [string map {\\ {}} $name]
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $plain]} { set kind control; break }
  }
  set need [dict get $patch $kind]
  set slack [get_property $data slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} continue
  if {$slack < $need} { incr short; continue }
  dict lappend groups [list [lindex $clocks 0] $need] $data
  incr kept
}
dict for {key pins} $groups {
  lassign $key clock need
  set period [get_property [get_clocks $clock] period]
  set_max_delay [expr {$period - $need}] -from [get_clocks $clock] -to $pins
  utl::info FLW 976 [format "patch room: %d inputs on %s bounded at %.3f ns, %.1f ns short of the period" \
    [llength $pins] $clock [expr {$period - $need}] $need]
}
utl::info FLW 977 "patch room: $kept register inputs keep their patch's room, $short do not cover it after the clock tree"
