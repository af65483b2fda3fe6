# environment: as read_flat.tcl with MODE=shift, and SCAN_EN_ARRIVAL and
# SCAN_EN_SLEW (ns) to bound the enable at its pins
source scripts/read_flat.tcl

# sign-off holds scan_en in each mode, so its tree is timed here: from a
# change at the port, with the port budgets' driver, against the limits
# that the integration notes give the tester
set arrival_limit [expr {[info exists ::env(SCAN_EN_ARRIVAL)] ? $::env(SCAN_EN_ARRIVAL) : 12.0}]
set slew_limit [expr {[info exists ::env(SCAN_EN_SLEW)] ? $::env(SCAN_EN_SLEW) : 1.2}]
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports scan_en]
set_input_delay 0 -clock tclk [get_ports scan_en]

set pins {}
foreach pin [get_pins -hierarchical */SCE] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  lappend pins $pin
}
set problems {}
if {[llength $pins] == 0} {
  lappend problems "no scan-enable pin is reached from scan_en"
}
set worst_arrival 0.0
set worst_slew 0.0
set worst_pin ""
foreach pin $pins {
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin [get_full_name $pin]
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
}
puts [format "scan_enable %s: %d pins, latest %.3f ns at %s, slowest edge %.3f ns" \
  $corner [llength $pins] $worst_arrival $worst_pin $worst_slew]
if {$worst_arrival > $arrival_limit} {
  lappend problems [format "scan_en reaches %s at %.3f ns, later than %.3f ns" $worst_pin $worst_arrival $arrival_limit]
}
if {$worst_slew > $slew_limit} {
  lappend problems [format "scan_en's slowest edge at a pin is %.3f ns, over %.3f ns" $worst_slew $slew_limit]
}

if {[llength $problems] == 0} {
  puts "check scan_enable $corner: PASS"
  exit 0
}
puts "check scan_enable $corner: FAIL"
foreach problem $problems {
  puts "FAIL scan_enable $corner: $problem"
}
exit 1
