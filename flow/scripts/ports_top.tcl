# no input port may drive more than one cell: placement repair rebuilt
# rpt_ready's buffer into two gates, and tclk, held at 0 in function, got
# none before its two multiplexers. Port buffers are kept from later repairs.
set block [ord::get_db_block]
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set others [$net getITerms]
  if {[llength $others] == 0} continue
  set buffer ""
  if {[llength $others] == 1} {
    set inst [[lindex $others 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} { set buffer $inst }
  }
  if {$buffer eq "" && [llength $others] > 1 && [$bterm getIoType] eq "INPUT"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
      -location [list $x $y] -buffer_name [$bterm getName]_input]]]
    incr added
  }
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 986 "$added input buffers added, $kept port buffers kept"
