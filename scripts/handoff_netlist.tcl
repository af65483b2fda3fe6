# Hand-off netlists of one level from its routed layout: every cell that has
# a signal pin, the antenna diodes included, so that the netlist names every
# instance of the parasitics; fill, decap and tap cells are left out.
# environment: LEVEL, DEF, PORT_VIEWS (the folder of drd_port.lef, for
# drd_top), OUT (the netlist), PG_OUT (the same with supply pins)
source scripts/handoff_libs.tcl

set level $::env(LEVEL)
foreach lef [handoff_lefs $level $::env(PORT_VIEWS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DEF) holds [$block getName], not $level"
}

set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
set diodes 0
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    incr diodes $count
  }
}
write_verilog -remove_cells $physical $::env(OUT)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(PG_OUT)
puts "handoff_netlist $level: [file tail $::env(OUT)], [file tail $::env(PG_OUT)]; $diodes antenna diodes kept, left out: [lsort $physical]"
