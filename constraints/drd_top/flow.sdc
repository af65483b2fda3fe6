source $::env(CONSTRAINTS_DIR)/func.sdc

# scan_en stays free in the flow, so that the stitched shift paths are
# timed on lclk and get hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival lclk] 2.0 [get_ports scan_en]
