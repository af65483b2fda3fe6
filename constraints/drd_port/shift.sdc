source /opt/signoff/sdc.tcl

# tclk, which the top selects onto lclk in test mode
create_clock -name tclk -period 40.0 [get_ports lclk]
set_clock_uncertainty -setup 1.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift selects the scan data path
set_case_analysis 1 [get_ports test_mode]
# scan_en also holds the regional gate open
set_case_analysis 1 [get_ports scan_en]
# reset stays released while the chains shift
set_case_analysis 1 [get_ports lrst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports lclk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival tclk]

# scan chains, routed through the top from its north pins
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# every other port is on tclk in shift, with the same budget
set function_inputs [get_ports {clock_enable window_* cfg_* sample* cand_ready}]
set_input_delay {*}$outside -max 10.0 $function_inputs
set_input_delay {*}$outside -min 0.0 $function_inputs
set function_outputs [get_ports {cand_request cand_valid cand_data* cand_last busy event_*}]
set_output_delay {*}$outside -max 10.0 $function_outputs
set_output_delay {*}$outside -min 0.0 $function_outputs
