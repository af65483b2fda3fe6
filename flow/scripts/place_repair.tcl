# setup only: hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
