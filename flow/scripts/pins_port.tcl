if {[source [file join [file dirname [info script]] pins_keep.tcl]]} { return }

proc names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set middle [expr {$width / 2}]

proc span {from to} {
  format "%.2f-%.2f" $from $to
}

# samples evenly spread, bit 0 at the west end
set samples [lsort -dictionary [names sample*]]
set step [expr {(0.6 * $width - 20) / [llength $samples]}]
set x 20
foreach sample $samples {
  place_pin -pin_name $sample -layer $::env(IO_PLACER_V) -location [list [expr {round($x / 0.48) * 0.48}] 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}

set_io_pin_constraint -pin_names [names lclk] -region top:[span [expr {$middle - 3}] [expr {$middle + 3}]]
set_io_pin_constraint -pin_names [names {clock_enable lrst_n window_*}] -region top:[span [expr {$middle - 60}] [expr {$middle - 10}]]
set_io_pin_constraint -pin_names [names {test_mode scan_en}] -region top:[span [expr {$middle + 10}] [expr {$middle + 40}]]
set_io_pin_constraint -pin_names [names cfg_*] -region top:[span 20 [expr {$middle - 70}]]
set_io_pin_constraint -pin_names [names {cand_* busy event_*}] -region top:[span [expr {$middle + 50}] [expr {$width - 80}]]
set_io_pin_constraint -pin_names [names {scan_in* scan_out*}] -region top:[span [expr {$width - 70}] [expr {$width - 15}]]
