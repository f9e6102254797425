# Router clean-up

# Repair timing and limits on the extracted routes
# The step belongs to the place-and-route tool, which gives the script in ROUTED_REPAIR_TCL.
if {![info exists ::env(ROUTED_REPAIR_TCL)]} {
  utl::error FLW 960 "ROUTED_REPAIR_TCL is not set; the tool include gives it, empty where the tool needs none."
}
if {$::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
}

# Route the nets of any leftover violation again
# The wide trunk wires of the clock can end a full route with a spacing fault or two beside
# the tiles' east strip. Their nets are unrouted and routed again on their own, which
# clears them in seconds, up to three times.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set names {}
  if {[file exists $report]} {
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
    }
    close $channel
  }
  if {[llength $names] == 0} {
    break
  }
  utl::info FLW 980 "Router clean-up: round $round routes [llength $names] nets again: [lrange $names 0 9]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 10 -verbose 0
}
