set level $::env(LEVEL)
set results $::env(RESULTS)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$level eq "drd_top"} {
  read_liberty $out/../drd_port/abstract/drd_port_slow.lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_def $out/placed.def
write_verilog $out/placed.v

file mkdir $out/reports
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 > $out/reports/placed_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/placed_electrical.txt

set summary [open $out/reports/placed_summary.txt w]
puts $summary [format "wns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "worst_hold %.3f" [sta::worst_slack -min]]
close $summary
