# Shared check procedures

set level [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : ""}]
set failed 0
set checked 0
set verdict ""
set ::asked_run {}

proc say {text} {
  puts "$::check_name: $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is not given"
  }
  return [string trim $::env($name)]
}

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

# Print and count one result
proc print_result {status key text} {
  puts "$status $key: $text"
  flush stdout
  incr ::checked
  if {$status ne "PASS"} {
    incr ::failed
  }
}

# Give the keys of CHECK_KEYS, separated by commas or spaces
proc asked_keys {} {
  if {![info exists ::env(CHECK_KEYS)]} {
    return {}
  }
  return [string map {, " "} [string trim $::env(CHECK_KEYS)]]
}

# Run one check, and count an error inside it as a failure
# With CHECK_KEYS given, only the checks it names run, and each named one must.
proc check {key body} {
  if {[llength [asked_keys]] > 0} {
    if {[lsearch -exact [asked_keys] $key] < 0} {
      puts "NOT RUN $key: not asked for this layout"
      return
    }
    lappend ::asked_run $key
  }
  set ::verdict ""
  if {[catch {uplevel #0 $body} message]} {
    set ::verdict [list FAIL $message]
  } elseif {$::verdict eq ""} {
    set ::verdict [list FAIL "gave no result"]
  }
  lassign $::verdict status text
  print_result $status $key $text
}

# Give the verdict of the running check
# The flow gate has no check blocks and names its key with -key instead. That verdict is
# printed at once, and its -figure value is kept under the key in the figures dictionary.
proc verdict {args} {
  set key ""
  set figure ""
  while {[llength $args] > 2} {
    set args [lassign $args option value]
    switch -- $option {
      -key { set key $value }
      -figure { set figure $value }
      default { error "verdict: unknown option $option" }
    }
  }
  lassign $args ok text
  set status [expr {$ok ? "PASS" : "FAIL"}]
  if {$key eq ""} {
    set ::verdict [list $status $text]
    return
  }
  dict set ::figures $key $figure
  print_result $status $key $text
}

proc finish {} {
  # Fail every asked key that no check ran
  if {[llength [asked_keys]] > 0} {
    foreach key [asked_keys] {
      if {[lsearch -exact $::asked_run $key] < 0} {
        print_result FAIL $key "asked for but not run on this level"
      }
    }
  }
  say "$::level: $::checked checks, $::failed failed"
  exit [expr {$::failed > 0 || $::checked == 0}]
}
