# Column timing view

# Leave out the driving cells of the column's constraints
# The model would add the driver's delay to every arc, which hides hold in the SoC, and the
# column's constraints, unlike the tile's, have no switch for it.
proc set_driving_cell {args} {
  puts "timing_view.tcl: a driving cell on [llength [lindex $args end]] ports left out"
}

source [file join [file dirname [info script]] .. common write_timing_view.tcl]
