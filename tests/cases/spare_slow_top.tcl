# generates OUT, a copy of the routed top in which a listed patch input falls
# below the control patch: the listed input of least slack that has a buffer
# on its worst path, with those buffers swapped one at a time for the delay
# cell of the same pins
# environment: DEF, SPEF (sign-off's slow corner), PORT_VIEWS, OUT
source scripts/handoff_libs.tcl

set_thread_count 4
foreach lef [handoff_lefs drd_top $::env(PORT_VIEWS)] { read_lef $lef }
read_def $::env(DEF)
foreach lib [handoff_libs drd_top slow $::env(PORT_VIEWS)] { read_liberty $lib }
read_sdc constraints/drd_top/func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set channel [open flow/drd_top/config.mk]
regexp -line {^export SPARE_PATCH\s*=.*control\s+([0-9.]+)} [read $channel] -> control_patch
close $channel

# listed inputs, least slack first
set listed {}
set channel [open flow/drd_top/patch_inputs.txt]
while {[gets $channel line] >= 0} {
  if {![regexp {^([^#]\S*) } $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 1} {
    lappend listed [list [get_property $pin slack_max] $name $pin]
  }
}
close $channel

foreach entry [lsort -real -index 0 $listed] {
  lassign $entry before name pin
  set path [[lindex [find_timing_paths -to $pin -path_delay max] 0] path]
  set swapped {}
  foreach point [lrange [$path pins] 1 end] {
    set instance [$point instance]
    set master [[$instance cell] name]
    if {[string match sg13g2_*df* $master]} break
    if {![string match sg13g2_buf_* $master] || [$point is_driver] == 0} continue
    replace_cell [get_full_name $instance] sg13g2_dlygate4sd3_1
    lappend swapped "[get_full_name $instance] ($master)"
    set after [get_property $pin slack_max]
    if {$after < $control_patch} {
      write_def $::env(OUT)
      puts [format "slowed %s from %.3f to %.3f ns, swapping %s to sg13g2_dlygate4sd3_1" \
        $name $before $after [join $swapped ", "]]
      exit 0
    }
  }
  foreach cell $swapped {
    regexp {^(\S+) \((\S+)\)$} $cell -> instance master
    replace_cell $instance $master
  }
}
puts "FAIL spare_slow_top: no listed input could be slowed below the control patch"
exit 1
