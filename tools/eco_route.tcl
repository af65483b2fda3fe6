write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# repair on extracted wires; sign-off takes the rules' capacitance 12%
# higher at the slow corner, which the setup margin covers, and slow edges
# are held well under the library's 2.5 ns because they swing most with it
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
