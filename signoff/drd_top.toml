include = ["signoff/drd_top.limits.toml", "signoff/drd_top_common.toml"]
design = "designs/drd_top.json"

[files]
synth = "build/drd_top/synth/drd_top.v"
def = "build/drd_top/final.def"
gds = "build/drd_top/final.gds"

# release 4.0's goals (specification, section "Area"): the routed cells at
# most 57.5% of the top strip's free core of run area-1, setup at the slow
# corner at 5% of the LCLK period or more, and power and energy with the
# workload within 1% of release 3.0's (run signoff-14) over a run no longer
[[goal]]
figure = "cell_area_um2"
max = 322379

[[goal]]
figure = "setup_slack_ns"
min = 0.402

[[goal]]
figure = "power_mw"
max = 74.76

[[goal]]
figure = "workload_energy_nj"
max = 5612.21

[[goal]]
figure = "workload_ns"
max = 75065
