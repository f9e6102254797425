# Timing repair on the global routes

# Take the place-and-route tool's own settings
# The tool gives them in TOOL_SETTINGS_TCL, and the database keeps them for later stages.
if {![info exists ::env(TOOL_SETTINGS_TCL)]} {
  utl::error FLW 961 "TOOL_SETTINGS_TCL is not set; the tool include gives it, empty where the tool needs none."
}
if {$::env(TOOL_SETTINGS_TCL) ne ""} {
  source $::env(TOOL_SETTINGS_TCL)
}

# Repair setup and hold on the routed estimates
# The stock repair after global routing also buffers every net over the tiles and SRAMs for
# sharper edges, some 36,000 buffers here, which crowds the band past what routing can take.
# That step is skipped (SKIP_INCREMENTAL_REPAIR), and timing alone is repaired here.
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
