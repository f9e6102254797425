# Flat timing of the column

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "setting $name is not given"
  }
  return $default
}

# Run a command and keep what it prints
# Every warning or error line counts against the input, because a file that does not fit the
# netlist leaves nets without parasitics or constraints without objects, and times too well.
proc quiet_run {what command} {
  set output ""
  if {[catch {tee -variable output -quiet $command} message]} {
    set last [lindex [split [string trim $output] "\n"] end]
    error "$what: $message $last"
  }
  set problems {}
  foreach line [split $output "\n"] {
    if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
      lappend problems [string trim $line]
    }
  }
  if {[llength $problems] > 0} {
    error "$what: [llength $problems] messages, first: [lindex $problems 0]"
  }
}

# Print the verdict of the session and end it
proc finish {} {
  set name [expr {$::flat_entry eq "timing" ? "flat timing" : "clock skew"}]
  set prefix [string map {" " _} $name]
  if {$::flat_failed > 0} {
    puts "$prefix: $::flat_label: $::flat_failed of $::flat_checked checks failed"
    puts "[string toupper $name] FAIL"
    exit 1
  }
  puts "$prefix: $::flat_label: all $::flat_checked checks passed"
  puts "[string toupper $name] PASS"
  exit 0
}

if {![info exists ::flat_entry]} {
  set ::flat_entry timing
}
set ::flat_failed 0
set ::flat_checked 0
set ::flat_label "input"
set start [clock milliseconds]

# Read the libraries, both netlists and the parasitics of every level
# The tile's netlist is linked under each tile instance, and its SPEF is read once for each
# copy. The tile's Liberty view must not be read, because its cell would replace the netlist.
if {[catch {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE func]
  if {$::flat_entry eq "timing"} {
    set checks [setting FLAT_CHECKS timing]
  } else {
    set checks {}
  }
  set ::flat_label "$corner $mode"
  set libraries [setting FLAT_LIBS]
  set tile_netlist [setting FLAT_TILE_NETLIST]
  set tile_parasitics [setting FLAT_TILE_SPEF]
  set column_netlist [setting FLAT_COLUMN_NETLIST]
  set column_parasitics [setting FLAT_COLUMN_SPEF]
  set constraints [setting FLAT_SDC]
  set report_file [setting FLAT_REPORT]
  foreach file [concat $libraries [list $tile_netlist $tile_parasitics $column_netlist \
      $column_parasitics $constraints]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  if {$mode ni {func shift}} {
    error "FLAT_MODE must be func or shift, not $mode"
  }

  say "$::flat_label: reading [llength $libraries] libraries"
  foreach file $libraries {
    read_liberty $file
  }
  if {[llength [get_lib_cells -quiet */zeb_tile]] > 0} {
    error "a library holds a zeb_tile cell, which would stand in for the tile's netlist"
  }

  say "$::flat_label: linking $column_netlist with $tile_netlist"
  read_verilog $tile_netlist
  read_verilog $column_netlist
  if {![link_design -hier zeb_column -no_black_boxes]} {
    error "zeb_column does not link: a cell is in no library"
  }
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == zeb_tile" *] { get_full_name $cell }]]
  if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
    error "expected tile instances u_tile0 to u_tile7, found: $tiles"
  }

  foreach tile $tiles {
    quiet_run "read_spef -path $tile" [list read_spef -path $tile $tile_parasitics]
  }
  quiet_run "read_spef (column)" [list read_spef $column_parasitics]
  say "$::flat_label: parasitics of 8 tiles and the column read"

  # Mark the tree as built, so that the port budgets follow it, and pick the mode
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  quiet_run "read_sdc" [list read_sdc $constraints]
  set_propagated_clock [all_clocks]
  if {[llength [get_clocks -quiet clk_core]] != 1} {
    error "the constraints create no clock clk_core"
  }
} message]} {
  say "FAIL input: $message"
  puts [expr {$::flat_entry eq "timing" ? "FLAT TIMING FAIL" : "CLOCK SKEW FAIL"}]
  exit 1
}
set ::flat_loaded 1

# Count drivers without parasitics
# The column's SPEF leaves out only nets without wires, such as those of tie cells.
tee -variable annotation -quiet {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  say "FAIL input: cannot read the parasitic annotation report"
  puts "FLAT TIMING FAIL"
  exit 1
}
say "$::flat_label: loaded in [expr {([clock milliseconds] - $start) / 1000}] s,\
  $unannotated drivers without parasitics"

if {"timing" ni $checks} {
  return
}

# Groups of paths across the tile pins
# Each tile input is driven by one neighbour or by the column alone, so paths through the
# receiving pins are exactly the paths of a group.
proc tile_pins {tiles patterns} {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $tile/$pattern]
    }
  }
  return $pins
}

set upper {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6}
set lower {u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
if {$mode eq "func"} {
  set groups [list \
    broadcast_hop [tile_pins $lower {bc_in_*}] \
    drain_hop [tile_pins $upper {drain_in_valid drain_in_data*}] \
    drain_credit_hop [tile_pins $lower {drain_out_credit}] \
    credit_chain [tile_pins $upper {credit_in*}] \
    done_chain [tile_pins $upper {done_in*}] \
    column_to_tile [concat [tile_pins u_tile0 {bc_in_* drain_out_credit}] \
      [tile_pins $tiles {feed_valid feed_tag feed_data* rst_core_n}]] \
    tile_to_column [concat [tile_pins u_tile0 {drain_out_valid drain_out_data* credit_out* done_out*}] \
      [tile_pins $tiles {feed_credit}]]]
} else {
  set groups [list \
    scan_hop [tile_pins $lower {scan_in*}] \
    tile_to_column [tile_pins u_tile7 {scan_out*}]]
}

# Find the worst path of a group on one side and count its endpoints
proc worst_path {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list $worst [llength $ends] $failing]
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Flat timing, $corner corner, $mode mode"
close $report

dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    say "FAIL $group: no tile pins found"
    incr ::flat_failed
    incr ::flat_checked
    continue
  }
  foreach {side check} {max setup min hold} {
    incr ::flat_checked
    if {[catch {worst_path $pins $side} result]} {
      say "FAIL $group $check: $result"
      incr ::flat_failed
      continue
    }
    lassign $result worst endpoints failing
    if {$worst eq ""} {
      say "FAIL $group $check: no timed path through [llength $pins] pins"
      incr ::flat_failed
      continue
    }
    set slack [get_property $worst slack]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr ::flat_failed
    }
    say [format "%s %s %s: worst %.1f ps over %d endpoints (%d failing), %s -> %s" \
      $verdict $group $check $slack $endpoints $failing $from $to]
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1 >> $report_file
  }
}
say "$::flat_label: worst paths in $report_file"

# Hold the SRAM inputs to the slew range of the SRAM model
# The model states the end of its tables only as default_max_transition, which the timer
# applies to outputs alone, so neither the repair nor the sign-off command's electrical check
# reads it at an input.
proc sram_input_slew {} {
  set cells [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
  if {[llength $cells] != 16} {
    error "expected 16 SRAMs, found [llength $cells]"
  }
  set library [get_property [get_property [get_lib_cells */fakeram_256x128] library] filename]
  set channel [open $library r]
  set text [read $channel]
  close $channel
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit_ns]} {
    error "no default_max_transition in $library"
  }
  set limit [expr {$limit_ns * 1000.0}]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "no SRAM input pins found"
  }
  return [list $limit $worst $worst_pin $over $count]
}

if {$mode eq "func"} {
  incr ::flat_checked
  if {[catch {sram_input_slew} result]} {
    say "FAIL sram_input_slew: $result"
    incr ::flat_failed
  } else {
    lassign $result limit worst worst_pin over count
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr ::flat_failed
    }
    say [format "%s sram_input_slew: worst %.1f ps at %s, %d of %d SRAM inputs over the model's %.0f ps" \
      $verdict $worst $worst_pin $over $count $limit]
  }
}

# Measure the clock tree in the same session if asked
if {"skew" in $checks} {
  source [file join [file dirname [file normalize [info script]]] clock_skew.tcl]
}

finish
