# after global placement: each register that takes an SRAM's read data
# stands beside its output pin. Placement drew these registers towards the
# report store's hold registers that they feed, up to 1,300 um from the
# SRAM, so the SRAM's access time and the whole wire fell on one path
# (0.139 ns of setup slack at sign-off in run area-3); beside the SRAM the
# wire lies on the register's output, which has the whole period.
# SRAM_REGISTERS lists pairs of a register prefix and an SRAM instance;
# each output pin's register is the load on its net whose name starts with
# the prefix. The detailed placer legalizes them.
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set gap [ord::microns_to_dbu 10.0]
foreach {prefix macro} $::env(SRAM_REGISTERS) {
  set inst [$block findInst $macro]
  if {$inst eq "NULL"} { utl::error FLW 978 "SRAM registers: no instance $macro" }
  set box [$inst getBBox]
  set moved 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # through any buffers or inverters that global placement put on the way
    set chain {}
    set registers {}
    while {1} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lappend loads $load
      }
      if {[llength $loads] != 1} break
      set load_inst [[lindex $loads 0] getInst]
      set master [[$load_inst getMaster] getName]
      if {[string equal -length [string length $prefix] $prefix [string map {\\ {}} [$load_inst getName]]]
          && [string match sg13g2_*df* $master]} {
        lappend registers $load_inst
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} $master]} break
      lappend chain $load_inst
      set net [[$load_inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$net eq "NULL"} break
    }
    if {[llength $registers] != 1} {
      utl::error FLW 979 "SRAM registers: [[$iterm getMTerm] getName] of $macro reaches no single register named $prefix*"
    }
    lassign [$iterm getAvgXY] ok x y
    set register [lindex $registers 0]
    set width [[$register getMaster] getWidth]
    # below the SRAM when its pins face down, above it otherwise, two rows
    # deep so that neighbours at the pins' pitch overlap less
    set row [expr {$moved % 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set ry [expr {[$box yMin] - $gap - ($row + 1) * $row_height}]
    } else {
      set ry [expr {[$box yMax] + $gap + $row * $row_height}]
    }
    $register setLocation [expr {$x - $width / 2}] $ry
    $register setPlacementStatus PLACED
    foreach cell $chain {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $ry
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  if {$moved == 0} { utl::error FLW 979 "SRAM registers: no read data pin of $macro drives a register" }
  utl::info FLW 978 "SRAM registers: $moved registers $prefix* beside $macro"
}
