# a release keeps the pins of the one before it: with KEEP_PINS naming a
# pin table (scripts/pin_table.py), every signal pin is placed on its
# layer, place and size there, and the level's own pin plan is skipped
if {![info exists ::env(KEEP_PINS)]} { return 0 }
set channel [open $::env(KEEP_PINS)]
set kept 0
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} continue
  lassign [lrange $line 4 8] layer x0 y0 x1 y1
  place_pin -pin_name [lindex $line 1] -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr kept
}
close $channel
utl::info FLW 945 "$kept pins kept from $::env(KEEP_PINS)"
return 1
