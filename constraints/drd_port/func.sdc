source /opt/signoff/sdc.tcl

# lclk
create_clock -name lclk -period 8.037 [get_ports lclk]
set_clock_uncertainty -setup 0.242 [get_clocks lclk]
set_clock_uncertainty -hold 0.05 [get_clocks lclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test logic is idle in function
set_case_analysis 0 [get_ports test_mode]
# scan_en is also the regional gate's test enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports lclk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival lclk]

# samples from the top's port buffers in the south band
set_input_delay {*}$outside -max 4.4 [get_ports sample*]
set_input_delay {*}$outside -min 0.0 [get_ports sample*]

# window control, register bank and merge unit, registered on both sides
set top_inputs [get_ports {window_* cfg_* cand_ready}]
set_input_delay {*}$outside -max 4.8 $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set top_outputs [get_ports {cand_request cand_valid cand_data* cand_last busy event_*}]
set_output_delay {*}$outside -max 4.8 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# regional gate enable, launched at a top leaf matched to this tree
set_input_delay {*}$outside -max 1.5 [get_ports clock_enable]
set_input_delay {*}$outside -min 0.0 [get_ports clock_enable]

# scan ports, idle in function
set_input_delay {*}$outside -max 4.8 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.8 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# synchronized reset
set_input_delay {*}$outside 0.0 [get_ports lrst_n]

# lrst_n is released while window control holds clock_enable low, so no
# gated edge meets the release: it is bounded to every reset pin instead
set_max_delay 4.0 -ignore_clock_latency -from [get_ports lrst_n]
# no edge of the stopped clock can meet the release, so removal is not checked
set_false_path -hold -from [get_ports lrst_n]
