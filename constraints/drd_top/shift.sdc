source /opt/signoff/sdc.tcl

# tclk, selected onto the lclk trunk and the hclk tree by the clock multiplexers
create_clock -name tclk -period 40.0 [get_ports tclk]
set_clock_uncertainty -setup 1.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode selects tclk and bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan data path and holds every regional gate open
set_case_analysis 1 [get_ports scan_en]
# lrst_n stays released while the chains shift
set_case_analysis 1 [get_ports lrst_n]
# hrst_n stays released too
set_case_analysis 1 [get_ports hrst_n]
# the line clock is deselected and held still in shift
set_case_analysis 0 [get_ports lclk]
# the fabric clock likewise
set_case_analysis 0 [get_ports hclk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {lclk hclk tclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {fe* rpt_* ahb_* lrst_n hrst_n test_mode scan_*} -filter "direction == input"]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival tclk]

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# every functional port is on tclk in shift, with the same budget
set function_inputs [get_ports {fe* rpt_* ahb_*} -filter "direction == input"]
set_input_delay {*}$outside -max 10.0 $function_inputs
set_input_delay {*}$outside -min 0.0 $function_inputs
set function_outputs [get_ports {fe* rpt_* ahb_*} -filter "direction == output"]
set_output_delay {*}$outside -max 10.0 $function_outputs
set_output_delay {*}$outside -min 0.0 $function_outputs
