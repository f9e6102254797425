# Hand-off constraints against their source

set check_name check_handoff_sdc
source [file join [file dirname [info script]] check_common.tcl]

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Run a command and count every warning or error it prints as a failure
# A constraint whose object is not found is only a warning, and the constraint is dropped.
proc quiet_run {what command} {
  set output ""
  if {[catch {tee -variable output -quiet $command} message]} {
    error "$what: $message [lindex [split [string trim $output] "\n"] end]"
  }
  foreach line [split $output "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      error "$what: [string trim $line]"
    }
  }
}

# List what keeps a file from standing alone
# Every command must be an SDC command, and no word may be substituted from a variable.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  group_path set_case_analysis set_logic_zero set_logic_one set_disable_timing set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow set_units
  set_operating_conditions set_wire_load_model set_wire_load_mode set_ideal_network
  set_clock_gating_check set_data_check
}
set object_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs list
  all_inputs all_outputs all_clocks all_registers
}

proc standalone_problems {text} {
  set problems {}
  set command ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set bare [string trim $command]
    set command ""
    if {$bare eq "" || [string index $bare 0] eq "#"} {
      continue
    }
    regexp {^(\S+)} $bare -> name
    if {$name eq "source"} {
      lappend problems "line $number sources a file"
    } elseif {$name ni $::sdc_commands} {
      lappend problems "line $number runs $name"
    }
    set unbraced $bare
    while {[regsub -all {\{[^{}]*\}} $unbraced {} unbraced]} {}
    if {[string first "\$" $unbraced] >= 0} {
      lappend problems "line $number reads a variable"
    }
    foreach {match inner} [regexp -all -inline {\[\s*(\S+)} $unbraced] {
      if {$inner ni $::object_commands} {
        lappend problems "line $number runs $inner"
      }
    }
  }
  return $problems
}

# Reference pins of the port delays, by clock
proc reference_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} \
        $line -> clock pin]} {
      dict set pins $clock $pin 1
    }
  }
  return $pins
}

# Worst slacks, and the slack of every port and endpoint
proc write_figures {file} {
  set channel [open $file w]
  puts $channel [list worst setup [worst_slack -max]]
  puts $channel [list worst hold [worst_slack -min]]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    puts $channel [list port "$name setup" [get_property $port slack_max]]
    puts $channel [list port "$name hold" [get_property $port slack_min]]
  }
  foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts $channel [list end "[get_full_name [get_property $end endpoint]] $check" [get_property $end slack]]
    }
  }
  close $channel
}

# Read figures into a dict by kind and name, keeping the least slack of an endpoint
proc read_figures {file} {
  set figures {}
  foreach line [split [string trim [read_text $file]] "\n"] {
    lassign $line kind name value
    if {$kind eq "end" && [dict exists $figures $kind $name] && [slack_of $value] > [slack_of [dict get $figures $kind $name]]} {
      continue
    }
    dict set figures $kind $name $value
  }
  return $figures
}

proc slack_of {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return 1e30
}

# Largest difference between two sets of figures: {difference where count}
proc compare_figures {ours theirs} {
  set largest 0.0
  set where ""
  set count 0
  foreach kind {worst port end} {
    set names [lsort -unique [concat [dict keys [dict get $ours $kind]] [dict keys [dict get $theirs $kind]]]]
    foreach name $names {
      incr count
      if {![dict exists $ours $kind $name] || ![dict exists $theirs $kind $name]} {
        return [list 1e30 "$kind $name" $count]
      }
      set difference [expr {abs([slack_of [dict get $ours $kind $name]] - [slack_of [dict get $theirs $kind $name]])}]
      if {$difference > $largest} {
        set largest $difference
        set where "$kind $name"
      }
    }
  }
  return [list $largest $where $count]
}

proc bound_text {value} {
  if {$value < 1e20} {
    return [format "%.4f ps" $value]
  }
  return "no bound"
}

proc difference_text {value where} {
  if {$value < 1e20} {
    return [format "%s differs by %.4f ps" $where $value]
  }
  return "$where is timed in one session only"
}

proc shift_text {shifts} {
  join [lmap shift $shifts { lassign $shift clock late early; format "%s late %+.3f early %+.3f ps" $clock $late $early }] ", "
}

# Load the views of one corner
# OpenROAD links a netlist only against LEF masters, so the kit's and the macros' abstracts are
# read as well. The kit's Liberty has timing groups on output pins (STA-1212), which sign-off
# leaves unreported too.
proc load_design {} {
  suppress_message STA 1212
  foreach lib [setting HANDOFF_CHECK_LIBS] {
    read_liberty $lib
  }
  foreach lef [setting HANDOFF_CHECK_LEFS] {
    read_lef $lef
  }
  read_verilog [setting HANDOFF_CHECK_NETLIST]
  link_design [setting HANDOFF_CHECK_LEVEL]
  quiet_run read_spef [list read_spef [setting HANDOFF_CHECK_SPEF]]
}

set start [clock milliseconds]
set tolerance 0.1

# A reference pin may move the port budgets of its clock by up to 0.3% of the clock's period
# The budgets are shares of the period, so a shift is weighed against it. At 709 ps the limit is
# 2.1 ps, about twice the largest shift measured in functional mode (clk_fabric, fast corner).
set shift_share 0.003

set role [setting HANDOFF_CHECK_ROLE]
set level [setting HANDOFF_CHECK_LEVEL]
set mode [setting HANDOFF_CHECK_MODE]
set corner [setting HANDOFF_CHECK_CORNER]
set work [setting HANDOFF_CHECK_WORK]
set label "$level $mode $corner"
set handoff_sdc [setting HANDOFF_CHECK_SDC]

if {[catch {
  file mkdir $work
  set handoff_text [read_text $handoff_sdc]

  switch -- $role {
    handoff {
      # Check that the hand-off file stands alone, then time it as it is
      set problems [standalone_problems $handoff_text]
      if {[llength $problems] > 0} {
        error "[file tail $handoff_sdc] does not stand alone: [join [lrange $problems 0 4] {, }]"
      }
      unset -nocomplain ::env(SIGNOFF_MODE)
      load_design
      quiet_run read_sdc [list read_sdc $handoff_sdc]
    }
    source {
      # Time the source with the sign-off mode and the budget procedures
      load_design
      set ::clock_tree_built 1
      set ::SIGNOFF_MODE $mode
      set ::env(SIGNOFF_MODE) $mode
      quiet_run read_sdc [list read_sdc [setting HANDOFF_CHECK_SOURCE]]
      set_propagated_clock [all_clocks]

      # Read the parasitics again after the constraints, as sign-off does
      # Once the budget procedures have asked for an arrival, the timer keeps each net's reduced model, which
      # a later set_load would not reach.
      quiet_run read_spef [list read_spef [setting HANDOFF_CHECK_SPEF]]
    }
    aligned {
      # Time the hand-off file with the source's reference pins
      # Each reference pin is chosen at the corner of its own session, so only with the same
      # pins can every figure agree.
      set source_pins {}
      foreach line [split [string trim [read_text $work/pins.txt]] "\n"] {
        lassign $line clock pin
        dict set source_pins $clock $pin
      }
      set aligned_text {}
      foreach line [split $handoff_text "\n"] {
        if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} \
            $line -> clock pin]} {
          if {![dict exists $source_pins $clock]} {
            error "the source gives no reference pin for $clock"
          }
          set line [string map [list "\{$pin\}" "\{[dict get $source_pins $clock]\}"] $line]
        }
        lappend aligned_text $line
      }
      set aligned_sdc $work/aligned.sdc
      write_text $aligned_sdc [join $aligned_text "\n"]
      load_design
      quiet_run read_sdc [list read_sdc $aligned_sdc]
    }
    default {
      error "HANDOFF_CHECK_ROLE must be handoff, source or aligned, not $role"
    }
  }
  say "$label $role: loaded in [expr {([clock milliseconds] - $start) / 1000}] s"

  write_figures $work/$role.txt
  set figures [read_figures $work/$role.txt]
  say [format "%s %s: worst setup %.4f ps, worst hold %.4f ps, %d ports, %d endpoints" $label $role \
    [dict get $figures worst setup] [dict get $figures worst hold] \
    [expr {[dict size [dict get $figures port]] / 2}] [dict size [dict get $figures end]]]

  # Measure the shift between the hand-off's reference pins and the source's
  # The budget procedures keep their picks in ::clock_arrival::chosen, where sign-off reads them too.
  if {$role eq "source"} {
    set chosen {}
    foreach key [array names ::clock_arrival::chosen] {
      regexp {^([^,]*),(.*)$} $key -> clock pin
      dict set chosen $clock $pin
    }
    set pins {}
    set shifts {}
    dict for {clock handoff_pins} [reference_pins $handoff_text] {
      if {![dict exists $chosen $clock]} {
        error "the source chose no reference pin for $clock"
      }
      set source_pin [get_pins [dict get $chosen $clock]]
      lappend pins [list $clock [dict get $chosen $clock]]
      foreach pin [dict keys $handoff_pins] {
        set late [expr {[get_property [get_pins $pin] arrival_max_rise] - [get_property $source_pin arrival_max_rise]}]
        set early [expr {[get_property [get_pins $pin] arrival_min_rise] - [get_property $source_pin arrival_min_rise]}]
        lappend shifts [list $clock $late $early [get_property [get_clocks $clock] period]]
      }
    }
    write_text $work/pins.txt [join $pins "\n"]
    write_text $work/shifts.txt [join $shifts "\n"]
    say "$label source: reference pin shift [shift_text $shifts]"
  }

  # Compare the three sessions
  if {$role eq "aligned"} {
    set source [read_figures $work/source.txt]
    set handoff [read_figures $work/handoff.txt]
    set shifts [split [string trim [read_text $work/shifts.txt]] "\n"]
    set failures {}

    lassign [compare_figures $figures $source] largest where count
    if {$largest > $tolerance} {
      lappend failures "with the source's pins [difference_text $largest $where]"
    }

    set largest_shift 0.0
    foreach shift $shifts {
      lassign $shift clock late early period
      set size [expr {max(abs($late), abs($early))}]
      set limit [expr {$shift_share * $period}]
      if {!($size < 1e20)} {
        lappend failures "the reference pin of $clock gets no rising clock"
      } elseif {$size > $limit} {
        lappend failures [format "the reference pin of %s shifts by %.3f ps, more than %.1f ps" $clock $size $limit]
      } else {
        set largest_shift [expr {max($largest_shift, $size)}]
      }
    }

    # As written, a figure may move by as much as its reference pin shifts
    lassign [compare_figures $handoff $source] written where_written
    if {$written > $tolerance + $largest_shift} {
      lappend failures "as written [difference_text $written $where_written]"
    }

    set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
    set line [format "%s: setup %.4f / %.4f ps, hold %.4f / %.4f ps (hand-off / source), reference pin shift %s" \
      $label [dict get $handoff worst setup] [dict get $source worst setup] \
      [dict get $handoff worst hold] [dict get $source worst hold] [shift_text $shifts]]
    append line [format ", %d figures agree to %s with the source's pins and to %s as written" \
      $count [bound_text $largest] [bound_text $written]]
    if {[llength $failures] > 0} {
      append line "; [join $failures {; }]"
    }
    say "$verdict $line"
    write_text $work/verdict.txt "$verdict $line\n"
    exit [expr {$verdict ne "PASS"}]
  }
} message]} {
  say "FAIL $label $role: $message"
  exit 1
}
exit 0
