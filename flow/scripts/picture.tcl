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

# the spare-cell clusters marked on the routed level, in this picture's own
# copy of the layout, which is not written back: every other standard cell
# and every signal wire taken out, and each cluster framed by a placement
# blockage 15 um around its cells; the top's picture shows the north strip
if {$stage eq "final"} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([bc][0-9]+)_} [$inst getName] -> cluster]} {
      if {[[$inst getMaster] isCore]} { odb::dbInst_destroy $inst }
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set margin [ord::microns_to_dbu 15.0]
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "picture: [dict size $boxes] spare clusters marked"
  set die [$block getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  if {$level eq "drd_top"} {
    lset area 1 [expr {[ord::dbu_to_microns [$die yMax]] - 300.0}]
  }
  save_image -area $area -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Blockages} true} $out/final_spares.png
}
