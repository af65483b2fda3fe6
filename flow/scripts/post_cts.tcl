# the regional gate must still hang on the clock pin alone
set pin_net [[[ord::get_db_block] findBTerm lclk] getNet]
if {[llength [$pin_net getITerms]] != 1 || [[[lindex [$pin_net getITerms] 0] getInst] getName] ne "u_clock_gate.u_cell"} {
  utl::error FLW 963 "the tree builder put cells between lclk and the regional gate"
}

# port budgets count from the mean clock arrival, known once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
