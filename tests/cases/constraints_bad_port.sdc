create_clock -name lclk -period 8.037 [get_ports lclk]
set_input_delay 1.0 -clock lclk [get_ports fe0_sample*]
set_input_delay 1.0 -clock lclk [get_ports sample*]
