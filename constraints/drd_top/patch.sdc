# Flow constraints, top: the register inputs that the counters' and the
# STORE register's patches join (flow/drd_top/patch_inputs.txt, release
# 3.0's list) must keep the control patch's 1.8 ns at sign-off. The sizing
# before detailed routing took it from the bank's read of STORE[16], which
# the HCLK-to-LCLK crossing bounds at 8.0 ns (1.485 ns in run signoff-20,
# 2.477 ns in release 3.0), since the flow's 7.4 ns bound left that path
# room to spare. The flow bounds the crossing into these inputs 1.8 ns
# short of sign-off's 8.0 ns, less the 0.45 ns that the crossing reads
# better here than at sign-off (specification, section "Spare cells").
# Within lclk the inputs kept 2.148 ns or more in run signoff-20, and a
# bound there also caught the report store's level from rpt_ready, whose
# input budget it could not meet (run area-3), so none is set.
# Sourced by flow.sdc; the floorplan's scan swap replaces the registers,
# which drops exceptions on their pins, so the swap sources this file again.
set patch_pins {}
set patch_plain 0
set channel [open $::env(PROJECT_ROOT)/flow/drd_top/patch_inputs.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $pin] != 1} {
    close $channel
    error "patch.sdc: patch input [lindex $line 0] is not in the netlist"
  }
  if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} { incr patch_plain }
  lappend patch_pins $pin
}
close $channel
if {[llength $patch_pins] != 349} {
  error "patch.sdc: [llength $patch_pins] patch inputs, not 349"
}
# The bank's other read data registers take the same bound. Their short
# paths are this crossing from the slave's held address, which the patch
# room after the clock tree leaves to its own bound, so 15 of the 32 ended
# short of the control patch in run signoff-22 (1.11 ns at worst).
set read_data_pins [get_pins -quiet -of_objects [get_cells -quiet u_register_bank.read_data_q*] -filter "direction == input && name == D"]
if {[llength $read_data_pins] != 32} {
  error "patch.sdc: [llength $read_data_pins] read data inputs of the register bank, not 32"
}
if {$patch_plain == 0} {
  set_max_delay [expr {8.0 - 0.45 - 1.8}] -ignore_clock_latency -from [get_clocks hclk] -to [concat $patch_pins $read_data_pins]
} else {
  puts "patch.sdc: $patch_plain patch inputs on plain flops, bounded after the scan swap"
}
