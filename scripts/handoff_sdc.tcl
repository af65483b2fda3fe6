# Hand-off SDC of one level, mode and corner, with every figure resolved.
# environment: LEVEL, MODE, CORNER (slow, typ or fast), DEF (the routed
# layout that sign-off judged), SPEF (sign-off's parasitics of the corner),
# PORT_VIEWS (the folder of drd_port's LEF and Liberty views, for drd_top),
# OUT (the SDC to write), COMMIT (a note for the header)
#
# The committed SDC is read as sign-off reads it: the routed layout, the
# corner's parasitics, the sign-off helper and clock_tree_built, then the
# SDC from the project's root, propagated clocks and the parasitics again.
# Each port budget then stands against the register clock pin nearest the
# mean arrival at this corner, and write_sdc gives the constraints as the
# timer holds them, with no Tcl and no helper left.
source scripts/handoff_libs.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)

foreach lib [handoff_libs $level $corner $::env(PORT_VIEWS)] {
  read_liberty $lib
}
foreach lef [handoff_lefs $level $::env(PORT_VIEWS)] {
  read_lef $lef
}
read_def $::env(DEF)
if {[[ord::get_db_block] getName] ne $level} {
  error "$::env(DEF) holds [[ord::get_db_block] getName], not $level"
}
read_spef_as_written $::env(SPEF)

set ::clock_tree_built 1
set role [dict get {slow slow typ typical fast fast} $corner]
foreach {name value} [list SIGNOFF_CORNER [signoff_corner $corner] SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
source constraints/$level/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
read_spef_as_written $::env(SPEF)

# for the header: the clocks' mean arrival at the registers, which the port
# budgets count from, the reference pins, and the clock's arrival at the
# partitions' clock pins and the regional gates
proc arrival {pin} {
  format "early %.3f, late %.3f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend arrivals [format "%s: mean arrival at the registers %.3f ns" $name [mean_clock_arrival $name]]
  foreach key [lsort [array names ::clock_arrival::chosen $name,*]] {
    set pin $::clock_arrival::chosen($key)
    lappend arrivals "  reference pin [get_full_name $pin]: [arrival $pin]"
  }
}
set at_pins {}
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"]
foreach pin [concat [get_pins -quiet u_port*/lclk] [get_pins -quiet -of_objects $gates -filter "name == CLK"]] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} continue
  lappend at_pins "[join $clocks ,] at [get_full_name $pin]: [arrival $pin]"
}
lappend arrivals {*}[lsort -dictionary $at_pins]

# write_sdc in ns and pF whatever units the session was given
set_cmd_units -time ns -capacitance pF -resistance kohm
set written $out.written
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set body [read $channel]
close $channel
file delete $written
foreach word {at_mean_arrival mean_clock_arrival source} {
  if {[regexp "(^|\\s|\\\[)$word\\s" $body]} {
    error "the written SDC still holds $word"
  }
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]

set channel [open $out w]
puts $channel "# Ashore-DRD hand-off constraints: $level, mode $mode, corner $corner ([signoff_corner $corner])"
puts $channel "# Written by scripts/handoff_sdc.tcl from constraints/$level/$mode.sdc, $::env(COMMIT)."
puts $channel "# Every figure is resolved: no Tcl, no helper. Read it on the routed netlist"
puts $channel "# $level.v with the parasitics $level.$corner.spef and the corner's Liberty, with"
puts $channel "# propagated clocks (set here), on-chip variation, CRPR, and recovery, removal"
puts $channel "# and clock-gating checks on, as sign-off times it."
if {$level eq "drd_top"} {
  puts $channel "# The four partitions are timed by their view drd_port_$corner.lib, as in sign-off."
}
puts $channel "# Port delays count from the clock arrival at a register clock pin nearest the"
puts $channel "# mean arrival of all registers at this corner (-reference_pin): [llength $references] pin(s)."
puts $channel "# Clock arrival in ns after the edge at the clock pin, at this corner and mode:"
foreach line $arrivals {
  puts $channel "#   $line"
}
puts $channel "set_units -time ns -capacitance pF"
puts -nonewline $channel $body
close $channel
puts "handoff_sdc $level $mode $corner: [file tail $out], [llength [split $body \n]] lines, [llength $references] reference pin(s)"
