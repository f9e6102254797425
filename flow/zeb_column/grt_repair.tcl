# Timing repair on the global routes

# Repair on the routed estimates
# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR) for the two
# steps below, whose margin and order are the column's own. The tool settings that the
# floorplan stage gave stay in the database.
estimate_parasitics -global_routing

# Repair slew and load on the routed estimates
# Placement prices every wire at the M4 and M5 average, but in the crossbar band the router
# takes long nets round crowded spots and onto M3, and their neighbours add coupling, so
# their far ends reached 1.6 times the slew limit once extracted. The margin keeps these
# estimates a third below the limit.
repair_design -slew_margin 30 -cap_margin 30
repair_timing_helper

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
