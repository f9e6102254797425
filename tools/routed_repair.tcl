# Repair on extracted routes

# Repair setup, hold, slew and capacitance on the extracted wires, then route and extract again
# The estimates of the global routes miss the column's long crossbar nets by tens of
# picoseconds and leave their far ends over the slew limit, which only extracted wires show.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -rounds $::env(ROUTED_ROUNDS) \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_SLEW_MARGIN)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
