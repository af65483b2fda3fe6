# scan data pins stay open until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} {
  utl::error FLW 901 "$plain flops have no scan twin"
}
utl::info FLW 902 "swapped $swapped flops for scan flops"
# exceptions on the swapped registers' pins were dropped with them
if {[info exists ::env(PATCH_SDC)]} {
  source $::env(PATCH_SDC)
}
