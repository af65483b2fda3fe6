# gatesyn tools/synth.tcl LEVEL OUT_DIR [PARTITION_LIB]
lassign $argv level out_dir partition_lib

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 6

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "drd_port"} {
  set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
}
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# plain flops only: scan flops are swapped in after the floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "drd_port"} {
  set_reset_inputs lrst_n
} else {
  set_reset_inputs {lrst_n hrst_n}
}

# sources
set common [lsort [glob rtl/common/*.sv]]
set package rtl/common/drd_pkg.sv
set sources [concat $package [lsearch -all -inline -not -exact $common $package]]
if {$level eq "drd_port"} {
  lappend sources {*}[lsort [glob rtl/port/*.sv]]
  # array bits are named by their place in the whole array, as the sign-off
  # reading of the RTL names them, so that every register pairs by name there
  read_rtl -top drd_port -arrays bits {*}$sources
} else {
  lappend sources {*}[lsort [glob rtl/top/*.sv]] rtl/port/drd_port.sv
  if {$partition_lib eq ""} {
    read_rtl -top drd_top -blackbox drd_port {*}$sources
  } else {
    read_rtl -top drd_top {*}$sources
  }
}

read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# room for layout: a late derate 5% above the layout's, and 0.2 ns of
# setup for the scan multiplexer that every flop gains later
set_timing_derate -late 1.10 -cell_delay
set_clock_uncertainty -setup 0.442 [get_clocks lclk]
if {$level eq "drd_top"} {
  set_clock_uncertainty -setup 0.50 [get_clocks hclk]
}

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv

# cell count, with and without buffers and ties
set total 0
set logic 0
set area 0.0
set logic_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  incr total
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $name]} continue
  incr logic
  set logic_area [expr {$logic_area + $cell_area}]
}
set report [open $out_dir/cells.txt w]
puts $report "cells $total"
puts $report "cells_without_buffers_and_ties $logic"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "cell_area_without_buffers_and_ties_um2 %.1f" $logic_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
puts "cells $total, without buffers and ties $logic, cell area [format %.1f $area] um2"
