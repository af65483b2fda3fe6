source $::env(CONSTRAINTS_DIR)/func.sdc

# scan_en stays free in the flow, so that the stitched shift paths are
# timed on lclk and get hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival lclk] 2.0 [get_ports scan_en]

# scan_en itself is static: sign-off holds it in each mode and times none
# of its changes, which the tester makes at TCLK's 40 ns. Across the strip
# its tree met the 2.0 ns budget only by repair after repair, which rebuilt
# it 14 levels deep, so only its slew, load and fanout are repaired here
# (specification, section "Area")
set_false_path -from [get_ports scan_en]

# the bank's read of the slave's held address, bounded at 8.0 ns, read 0.45
# ns better in the flow than at sign-off and came to 0.19 and 0.36 ns there
# (runs signoff-15 and signoff-17), under the 0.402 ns floor, so the flow
# repairs the crossings against 7.4 ns; with that path alone at 7.4 ns the
# strip routed 1,822 um2 larger (runs signoff-18 and signoff-19)
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks lclk]

# the flat timing target counts the LCLK port budgets from the block's mean
# arrival over the partitions' flops too, which lies about 0.42 ns before
# the top's own (2.436 against 2.852 ns in run signoff-22), so the flow
# gives the LCLK outputs that much less
set_output_delay {*}$line_outside -max [expr {3.2 + 0.42}] $fe_outputs
set_output_delay {*}$line_outside -max [expr {4.4 + 0.42}] $rpt_outputs
set_output_delay {*}$line_outside -max [expr {4.4 + 0.42}] $line_scan_outputs

# the register inputs that the patches join keep the control patch's room
source $::env(CONSTRAINTS_DIR)/patch.sdc

# the flow's extraction reads a long wire's slew at about half of what
# sign-off reads (1.51 against 2.82 ns at the end of a 1,925 um wire from a
# drive-2 buffer), so the flow holds every slew to 1.2 ns; the flow's slew
# margin is then taken off this limit, not the library's 2.5 ns
set_max_transition 1.2 [current_design]
