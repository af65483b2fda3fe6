if {[source [file join [file dirname [info script]] pins_keep.tcl]]} { return }

set block [ord::get_db_block]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set middle [expr {$die_x1 / 2}]

proc names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
proc span {from to} {
  format "%.2f-%.2f" $from $to
}

# partition pin on a port's net
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "drd_port"} { return $iterm }
  }
  return ""
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^fe\d_sample} $name]} continue
  set iterm [partition_pin $bterm]
  if {$iterm eq ""} {
    utl::error FLW 941 "$name reaches no partition pin"
  }
  set box [$iterm getBBox]
  set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
  place_pin -pin_name $name -layer Metal4 -location [list $x 0] -force_to_die_boundary
}

foreach port {0 1 2 3} {
  set strobes [names "fe${port}_window_* fe${port}_phase_preset*"]
  set west [ord::dbu_to_microns [[[[partition_pin [$block findBTerm "fe${port}_sample\[0\]"]] getInst] getBBox] xMin]]
  set_io_pin_constraint -pin_names $strobes -region bottom:[span [expr {$west - 12}] [expr {$west + 16}]]
}

set_io_pin_constraint -pin_names [names {lclk hclk tclk}] -region top:[span [expr {$middle - 6}] [expr {$middle + 6}]]
set_io_pin_constraint -pin_names [names {lrst_n hrst_n test_mode scan_en}] -region top:[span [expr {$middle - 30}] [expr {$middle - 8}]]
set_io_pin_constraint -pin_names [names ahb_*] -region top:[span [expr {$middle - 145}] [expr {$middle - 32}]]
set_io_pin_constraint -pin_names [names rpt_*] -region top:[span [expr {$middle + 8}] [expr {$middle + 105}]]
set_io_pin_constraint -pin_names [names {scan_in* scan_out*}] -region top:[span [expr {$middle + 107}] [expr {$middle + 145}]]
