# Reads one hand-off SDC back in plain OpenSTA, on the hand-off's routed
# netlist and parasitics, with nothing from the flow or sign-off.
# environment: LEVEL, MODE, CORNER, HANDOFF (the hand-off folder), and
# SIGNOFF_REPORT (sign-off's report.json of the level, or none)
#
# Prints markers around the SDC so that the caller can tell its warnings
# from those of the other files, then the worst slacks.
source scripts/handoff_libs.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set sdc $handoff/$level.$mode.$corner.sdc

foreach lib [handoff_libs $level $corner $handoff] {
  read_liberty $lib
}
read_verilog $handoff/$level.v
link_design $level

puts "readback: sdc begin"
read_sdc $sdc
puts "readback: sdc end"
# after the SDC, so that its loads are timed with the parasitics
read_spef_as_written $handoff/$level.$corner.spef

# the checks that sign-off times beside setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set clocks [lmap clock [all_clocks] { get_name $clock }]
# check_setup as sign-off's check 'constrained' asks: its findings, if any,
# are printed between the markers and counted by the caller
puts "readback: check_setup begin"
set found [check_setup -verbose]
puts "readback: check_setup end"

# sign-off's figures of the same mode and corner, for comparison
set compare ""
if {$::env(SIGNOFF_REPORT) ne "none" && [file exists $::env(SIGNOFF_REPORT)]} {
  set channel [open $::env(SIGNOFF_REPORT)]
  set json [read $channel]
  close $channel
  set key ${mode}_[signoff_corner $corner]
  if {[regexp "\"setup_slack_${key}_ns\": (-?\[0-9.e+-\]+)" $json -> their_setup]
      && [regexp "\"hold_slack_${key}_ns\": (-?\[0-9.e+-\]+)" $json -> their_hold]} {
    set compare [format ", sign-off %+.3f / %+.3f" $their_setup $their_hold]
  }
}
puts [format "readback: clocks %s, setup %+.3f ns, hold %+.3f ns%s" \
  [join $clocks ,] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $compare]
