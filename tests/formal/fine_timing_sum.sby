[tasks]
survivor
clear

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal fine_timing_sum_clock.v
read_slang --top fine_timing_sum_miter drd_pkg.sv drd_port_fine_timing.sv drd_port_fine_timing_mutant.sv drd_clock_gate.sv fine_timing_sum_miter.sv
prep -top fine_timing_sum_miter
flatten
techmap
# the AIGER writer refuses x bits, which stand only on branches that no enable selects
setundef -zero

[files]
rtl/common/drd_pkg.sv
rtl/port/drd_port_fine_timing.sv
tests/formal/drd_clock_gate.sv
tests/formal/fine_timing_sum_clock.v
tests/formal/fine_timing_sum_miter.sv
survivor: drd_port_fine_timing_mutant.sv build/formal/survivor/drd_port_fine_timing_mutant.sv
clear: drd_port_fine_timing_mutant.sv build/formal/clear/drd_port_fine_timing_mutant.sv
