# Flow result gate

set check_name check_flow
source [file join [file dirname [info script]] check_common.tcl]

set figures [dict create]

proc write_figures {} {
  set channel [open $::figures_file w]
  puts $channel "level=$::level"
  dict for {key value} $::figures {
    puts $channel "$key=$value"
  }
  puts $channel "failed=$::failed"
  close $channel
}

# Read the libraries by corner, the database and the parasitics
# The SPEF is read once for each corner, as sign-off does, so that the fast corner's hold
# is not timed on a copy made for the slow one.
if {[catch {
  set level [setting CHECK_LEVEL]
  set figures_file [setting CHECK_FIGURES]
  set database [setting CHECK_DB]
  set parasitics [setting CHECK_SPEF]
  set constraints [setting CHECK_SDC]
  set drc_report [setting CHECK_DRC_REPORT]
  set libraries [dict create slow [setting CHECK_SLOW_LIBS] fast [setting CHECK_FAST_LIBS]]
  foreach file [concat [list $database $parasitics $constraints] {*}[dict values $libraries]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  define_corners slow fast
  dict for {corner files} $libraries {
    say "reading [llength $files] $corner libraries"
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  say "reading $database"
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$database holds no design $level"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
} message]} {
  verdict -key input -figure error 0 $message
  if {[info exists figures_file]} {
    write_figures
  }
  exit 1
}
set tech [[ord::get_db] getTech]

# Read the constraints and catch every warning
# The SDC's port budgets follow the built clock tree, so the tree is marked as built first.
# Each warning names an object that matched nothing or a command that did nothing, and any
# other line is counted as unparsed, so that a new kind of message fails the gate.
set ::clock_tree_built 1
set unmatched {}
set unparsed {}
if {[catch {tee -variable sdc_output -quiet [list read_sdc $constraints]} message]} {
  lappend unparsed "read_sdc stopped: $message"
  set sdc_output ""
}
foreach line [split $sdc_output "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\[WARNING STA-\d+\] .*( not found\.| does nothing| matches nothing| is empty)} $line]} {
    lappend unmatched [string trim $line]
  } else {
    lappend unparsed [string trim $line]
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
foreach line [concat $unmatched $unparsed] {
  say "sdc: $line"
}
set messages [expr {[llength $unmatched] + [llength $unparsed]}]
verdict -key constraints -figure $messages [expr {$messages == 0}] \
  "[llength $unmatched] constraints match nothing, [llength $unparsed] other messages, in $constraints"

# Count the endpoints without a setup check
# check_setup also lists endpoints whose hold check an exception removes, such as registers
# behind a hold false path, so an endpoint counts only if it has no setup slack either.
set unconstrained {}
set setup_only 0
set unread {}
tee -variable setup_output -quiet {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_output "\n"] {
  if {[string trim $line] eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    lappend unread [string trim $line]
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unread $name
  } elseif {[get_property $pin slack_max] eq "INF"} {
    lappend unconstrained $name
  } else {
    incr setup_only
  }
}
foreach line $unread {
  say "check_setup: unread line '$line'"
}
dict set figures setup_only $setup_only
verdict -key unconstrained -figure [llength $unconstrained] \
  [expr {[llength $unconstrained] == 0 && [llength $unread] == 0}] \
  "[llength $unconstrained] endpoints without a setup check[expr {[llength $unconstrained] ? " ([first_names $unconstrained])" : ""}],\
  $setup_only timed for setup only, [llength $unread] unread lines"

# Check the placement and the macros
set placement_faults 0
set placement_error ""
if {[catch {tee -variable placement_output -quiet {check_placement -verbose}} placement_error]} {
  say "placement: check_placement stopped: $placement_error"
} else {
  set placement_error ""
}
foreach line [split $placement_output "\n"] {
  if {[regexp {^\[WARNING DPL-\d+\] .*\((\d+)\)\.?$} $line -> count]} {
    incr placement_faults $count
    say "placement: [string trim $line]"
  }
}
if {$placement_error ne "" && $placement_faults == 0} {
  set placement_faults 1
}
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
  set grid 1
}
set rows [$block getRows]
if {[llength $rows] > 0} {
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [[lindex $rows 0] getOrigin] row_x row_y
  foreach row $rows {
    lassign [$row getOrigin] x y
    set row_x [expr {min($row_x, $x)}]
    set row_y [expr {min($row_y, $y)}]
  }
}
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {$x < [$die xMin] || $y < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name lies outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name is off the manufacturing grid at ($x, $y)"
  }
  if {[llength $rows] == 0} {
    lappend macro_faults "$name has no rows to align to"
  } elseif {($x - $row_x) % $site_width || ($y - $row_y) % $row_height} {
    lappend macro_faults "$name is off the site and row grid at ($x, $y)"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros [expr {$first + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $macros $first] getName] overlaps [$other getName]"
    }
  }
}
foreach fault $macro_faults {
  say "macro: $fault"
}
set faults [expr {$placement_faults + [llength $macro_faults]}]
verdict -key macros -figure $faults [expr {$faults == 0}] \
  "[llength $macros] macros, [llength $macro_faults] macro faults, $placement_faults placement faults"

# Check that every supply pin is on a supply net
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict -key supply -figure [llength $unconnected] \
  [expr {[llength $unconnected] == 0 && $supply_pins > 0}] \
  "[llength $unconnected] of $supply_pins supply pins on no supply net[expr {[llength $unconnected] ? " ([first_names $unconnected])" : ""}]"

# Check that every signal net with two pins or more has wiring
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict -key unrouted -figure [llength $unrouted] \
  [expr {[llength $unrouted] == 0 && $signal_nets > 0}] \
  "[llength $unrouted] of $signal_nets signal nets have no wiring[expr {[llength $unrouted] ? " ([first_names $unrouted])" : ""}]"

# Count the router's violations
# Each violation is three lines of the report, and a line of any other form fails the count.
set violations -1
set unread {}
if {[file readable $drc_report]} {
  set violations 0
  set channel [open $drc_report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: } $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs: |bbox = )} $line]} {
      lappend unread $line
    }
  }
  close $channel
}
if {$violations < 0} {
  verdict -key drc -figure missing 0 "no report $drc_report"
} else {
  verdict -key drc -figure $violations [expr {$violations == 0 && [llength $unread] == 0}] \
    "$violations violations, [llength $unread] unread lines, in $drc_report"
}

# Time setup at the slow corner and hold at the fast corner
foreach {key side corner} {setup max slow hold min fast} {
  set slack [worst_slack -$side -scene $corner]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    verdict -key $key -figure none 0 "no timed $key path at the $corner corner"
  } else {
    set shown [format %.2f $slack]
    verdict -key $key -figure $shown [expr {$slack >= 0}] "worst $key slack $shown ps at the $corner corner"
  }
}

write_figures
say "$level: $checked checks, $failed failed, figures in $figures_file"
exit [expr {$failed > 0}]
