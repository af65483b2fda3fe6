# Instances and masters of one saved stage of a level, for the area
# breakdown (scripts/area_breakdown.py), which tells from them the step that
# inserted or resized each cell.
# Environment: ODB (a stage's database), OUT (the list to write: name and
# master, a line each).
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL stage_cells: $::env(ODB) holds no block"
  exit 1
}
set channel [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  puts $channel "[$inst getName] [$master getName]"
  incr count
}
close $channel
puts "stage_cells $::env(ODB): $count instances"
