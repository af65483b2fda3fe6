source /opt/signoff/sdc.tcl

# lclk
create_clock -name lclk -period 8.037 [get_ports lclk]
set_clock_uncertainty -setup 0.242 [get_clocks lclk]
set_clock_uncertainty -hold 0.05 [get_clocks lclk]

# hclk
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the clock multiplexers pass lclk and hclk, and the reset synchronizer is in use
set_case_analysis 0 [get_ports test_mode]
# scan_en is also the test enable of every regional gate
set_case_analysis 0 [get_ports scan_en]
# the test clock pad is idle in function
set_case_analysis 0 [get_ports tclk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {lclk hclk tclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {fe* rpt_* ahb_* lrst_n hrst_n test_mode scan_*} -filter "direction == input"]
set_load 0.020 [all_outputs]

set line_outside [at_mean_arrival lclk]
set fabric_outside [at_mean_arrival hclk]

# front ends
set fe_inputs [get_ports fe* -filter "direction == input"]
set_input_delay {*}$line_outside -max 3.6 $fe_inputs
set_input_delay {*}$line_outside -min 0.0 $fe_inputs
set fe_outputs [get_ports fe* -filter "direction == output"]
set_output_delay {*}$line_outside -max 3.2 $fe_outputs
set_output_delay {*}$line_outside -min 0.0 $fe_outputs

# report link
set_input_delay {*}$line_outside -max 4.4 [get_ports rpt_ready]
set_input_delay {*}$line_outside -min 0.0 [get_ports rpt_ready]
set rpt_outputs [get_ports rpt_* -filter "direction == output"]
set_output_delay {*}$line_outside -max 4.4 $rpt_outputs
set_output_delay {*}$line_outside -min 0.0 $rpt_outputs

# AHB-Lite and its synchronous reset
set ahb_inputs [get_ports {ahb_* hrst_n} -filter "direction == input"]
set_input_delay {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan ports, idle in function; chain 17 is the top's hclk chain, so its
# ports take the same budget on hclk, where on lclk they would read as a
# crossing into the hclk flops
set line_chains {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend line_chains $chain
}
set line_scan_inputs [get_ports [lmap chain $line_chains { format {scan_in[%d]} $chain }]]
set line_scan_outputs [get_ports [lmap chain $line_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$line_outside -max 4.4 $line_scan_inputs
set_input_delay {*}$line_outside -min 0.0 $line_scan_inputs
set_output_delay {*}$line_outside -max 4.4 $line_scan_outputs
set_output_delay {*}$line_outside -min 0.0 $line_scan_outputs
set_input_delay {*}$fabric_outside -max 4.4 [get_ports {scan_in[17]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$fabric_outside -max 4.4 [get_ports {scan_out[17]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[17]}]

# lclk domain reset
set_input_delay {*}$line_outside 0.0 [get_ports lrst_n]

# lrst_n is asserted at any time and released through the two-stage
# synchronizer, so only its path to the synchronizer is bounded
set_max_delay 4.0 -ignore_clock_latency -from [get_ports lrst_n]
# the synchronizer takes any release time, so no removal check applies
set_false_path -hold -from [get_ports lrst_n]

# the bridge's request and acknowledge levels cross through two-stage
# synchronizers and the held address and data are read only after the
# synchronized level, so each crossing is bounded to one lclk period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks lclk]
# the same bound for the acknowledge, the synchronized LCLK reset into the
# first stage of the HCLK side's chain, and the held read data
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks hclk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks lclk]
# likewise from lclk to hclk
set_false_path -hold -from [get_clocks lclk] -to [get_clocks hclk]
