set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
if {$level eq "drd_top"} {
  read_lef $out/../drd_port/abstract/drd_port.lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_def $out/$stage.def

save_image -width 1600 $out/$stage.png
if {$stage eq "placed"} {
  save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/placed_congestion.png
}
