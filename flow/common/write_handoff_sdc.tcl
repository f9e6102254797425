# Hand-off constraints of a routed block

# Check the mode
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
if {$mode ni {func shift}} {
  utl::error FLW 985 "Hand-off SDC: SIGNOFF_MODE must be func or shift, not '$mode'."
}

# Read the libraries of both corners
# The port budgets count from a register near the mean clock arrival, which sign-off picks at
# each corner in a session of its own, and the picks differ. With both corners loaded the
# budget procedures pick the register nearest the mean at both, so one file serves both corners.
# check_handoff_sdc.tcl reports the shift against each corner's own pick.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

# Load the final layout and its parasitics
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints of the mode behind the clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
set written $::env(OBJECTS_DIR)/handoff_$mode.sdc
write_sdc -digits 6 $written
set file [open $written r]
set text [read $file]
close $file

# Keep the reference pins off gated clock branches
# With scan_en held high, OpenROAD's timer turns off the rising arc of the kit's clock gates,
# their one arc without a condition, so a register behind a gate gets no rising clock in shift
# mode and every port delay counted from it is dropped. The budget procedures' pick stays where buffers
# and inverters alone lead to it from the clock port. Elsewhere the ungated register whose early
# and late arrivals at both corners lie nearest the pick's takes its place.
array set net_ungated {}
proc ungated {pin} {
  set passed {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[info exists ::net_ungated($name)]} {
      set result $::net_ungated($name)
      break
    }
    lappend passed $name
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set result 1
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set result 0
      break
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  foreach name $passed {
    set ::net_ungated($name) $result
  }
  return $result
}

proc rising_arrivals {clock pin} {
  set arrivals {}
  foreach corner $::env(CORNERS) {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      return {}
    }
    lappend arrivals $early $late
  }
  return $arrivals
}

set picks {}
foreach line [split $text "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
    dict set picks $clock $pin 1
  }
}
dict for {clock pins} $picks {
  foreach pick [dict keys $pins] {
    if {[ungated [get_pins $pick]]} {
      puts "write_handoff_sdc.tcl: $clock counts from $pick"
      continue
    }
    set target [rising_arrivals $clock [get_pins $pick]]
    set best ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_clock_gate] || ![ungated $pin]} {
        continue
      }
      set arrivals [rising_arrivals $clock $pin]
      if {[llength $arrivals] != [llength $target]} {
        continue
      }
      set distance [tcl::mathfunc::max {*}[lmap ours $arrivals theirs $target { expr {abs($ours - $theirs)} }]]
      if {$best eq "" || $distance < $best_distance} {
        set best [get_full_name $pin]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 986 "Hand-off SDC: $clock reaches no register through buffers alone."
    }
    set text [string map [list "-reference_pin \[get_pins \{$pick\}\]" "-reference_pin \[get_pins \{$best\}\]"] $text]
    puts [format "write_handoff_sdc.tcl: %s counts from %s in place of the gated %s, arrivals within %.3f ps" \
      $clock $best $pick $best_distance]
  }
}

# Take the library off the driving cells
# With both corners loaded, write_sdc names the slow library, which a session of the fast
# corner does not hold. Without the name each corner takes the cell from its own library.
set text [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]

# Write the hand-off file
file mkdir [file dirname $::env(VIEW_OUTPUT)]
set file [open $::env(VIEW_OUTPUT) w]
puts -nonewline $file $text
close $file
puts "write_handoff_sdc.tcl: $::env(VIEW_OUTPUT) in $mode mode"
