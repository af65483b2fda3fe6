include = ["signoff/drd_top.limits.toml", "signoff/drd_top_common.toml"]
design = "designs/drd_top.json"

[files]
synth = "build/drd_top/synth/drd_top.v"
def = "build/drd_top/final.def"
gds = "build/drd_top/final.gds"

# release 3.0's power goals with the workload, from release 2.1's figures
# of run power-1 with the same testbench: the energy at 90 percent of
# release 2.1's and the run no longer, so that a longer run cannot lower
# the power
[[goal]]
figure = "power_mw"
max = 80.70

[[goal]]
figure = "workload_energy_nj"
max = 6058.01

[[goal]]
figure = "workload_ns"
max = 75065
