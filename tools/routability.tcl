# laypnr -exit tools/routability.tcl, with RESULTS and REPORT set
read_db $::env(RESULTS)/3_place.odb
source flow/scripts/routing.tcl
if {[check_routability -report_file $::env(REPORT)]} {
  puts "check routability: PASS"
  exit 0
}
puts "check routability: FAIL, see $::env(REPORT)"
exit 1
