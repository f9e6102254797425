# Flat clock skew and insertion delay

# Load the flat design unless the timing script already has
if {![info exists ::flat_loaded]} {
  set ::flat_entry skew
  source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
}

proc skew_say {text} {
  puts "clock_skew: $text"
  flush stdout
}

if {[catch {
  set skew_limit [setting FLAT_SKEW_LIMIT]
  set insertion_limit [setting FLAT_INSERTION_LIMIT]
} message]} {
  skew_say "FAIL input: $message"
  incr ::flat_failed
  incr ::flat_checked
  finish
}

# Take the derates off
# The limits are for the tree as built, so the 5% early and late derates of the
# constraints would only widen the spread. Timing has been reported by now.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Collect the clk_core sinks: registers of the tiles and the column, and the SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  dict set sinks [get_full_name $pin] $pin
}

# Read the late rising arrival at each sink
# Clock gates are no sinks, and a sink that the clock does not reach fails the check.
set arrivals {}
set unreached {}
set counts [dict create tile 0 column 0 sram 0]
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unreached $name
    continue
  }
  if {[string match u_tile*/* $name]} {
    set kind tile
  } elseif {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x128"} {
    set kind sram
  } else {
    set kind column
  }
  dict incr counts $kind
  lappend arrivals [list $arrival $kind $name]
}
set arrivals [lsort -real -index 0 $arrivals]

incr ::flat_checked
if {[llength $arrivals] == 0 || [dict get $counts tile] == 0 || [dict get $counts sram] != 16} {
  skew_say "FAIL input: sinks found: [dict get $counts tile] tile registers,\
    [dict get $counts column] column registers, [dict get $counts sram] SRAMs (16 expected)"
  incr ::flat_failed
  finish
}
if {[llength $unreached] > 0} {
  skew_say "FAIL unreached: [llength $unreached] sinks get no clk_core arrival, first\
    [lrange $unreached 0 4]"
  incr ::flat_failed
}

# Print the spread of each kind of sink
foreach kind {tile column sram} {
  set own [lsearch -all -inline -index 1 $arrivals $kind]
  lassign [lindex $own 0] early_time - early_name
  lassign [lindex $own end] late_time - late_name
  skew_say [format "%s: %d sinks, %.1f to %.1f ps (earliest %s, latest %s)" \
    $::flat_label/$kind [llength $own] $early_time $late_time $early_name $late_name]
}

# Judge skew and insertion over all sinks
lassign [lindex $arrivals 0] earliest - earliest_name
lassign [lindex $arrivals end] latest - latest_name
set skew [expr {$latest - $earliest}]

incr ::flat_checked
set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr ::flat_failed
}
skew_say [format "%s skew: %.1f ps over %d sinks, limit %s ps, earliest %s (%.1f ps), latest %s (%.1f ps)" \
  $verdict $skew [llength $arrivals] $skew_limit $earliest_name $earliest $latest_name $latest]

incr ::flat_checked
set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr ::flat_failed
}
set late_sinks [expr {[llength $arrivals] - [lsearch -index 0 -real -bisect $arrivals $insertion_limit] - 1}]
skew_say [format "%s insertion: %.1f ps at %s, limit %s ps, %d sinks over it" \
  $verdict $latest $latest_name $insertion_limit $late_sinks]

# Print the latest sinks of each tile and of the column
foreach {label pattern} {u_tile0 u_tile0/* u_tile1 u_tile1/* u_tile2 u_tile2/* u_tile3 u_tile3/* \
    u_tile4 u_tile4/* u_tile5 u_tile5/* u_tile6 u_tile6/* u_tile7 u_tile7/*} {
  set own [lsearch -all -inline -glob -index 2 $arrivals $pattern]
  if {[llength $own] > 0} {
    skew_say [format "%s %s: %.1f to %.1f ps" $::flat_label $label [lindex $own 0 0] [lindex $own end 0]]
  }
}

# Print the column trunk's share: the arrival at each tile's clock pin
# This is information only; the limits above judge the sinks.
set pin_arrivals {}
foreach label {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
  set pin [get_pins -quiet $label/clk_core]
  if {[llength $pin] == 1} {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend pin_arrivals $arrival
    }
  }
}
if {[llength $pin_arrivals] == 8} {
  set pin_arrivals [lsort -real $pin_arrivals]
  skew_say [format "%s tile clock pins: %.1f to %.1f ps" $::flat_label [lindex $pin_arrivals 0] \
    [lindex $pin_arrivals end]]
} else {
  skew_say "$::flat_label tile clock pins: [llength $pin_arrivals] of 8 arrivals read"
}

if {$::flat_entry eq "skew"} {
  finish
}
