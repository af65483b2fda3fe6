# the patched top as the flow's fill-stage database, for its final stage
source scripts/handoff_libs.tcl

foreach lef [handoff_lefs drd_top $::env(PORT_VIEWS)] {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(OUT)
