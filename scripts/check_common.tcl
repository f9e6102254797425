# Shared procedures of the target checks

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
  puts "$status $key: $text"
  flush stdout
  incr ::checked
  if {$status ne "PASS"} {
    incr ::failed
  }
}

proc verdict {ok text} {
  set ::verdict [list [expr {$ok ? "PASS" : "FAIL"}] $text]
}

proc finish {} {
  # Fail every asked key that no check ran
  if {[llength [asked_keys]] > 0} {
    foreach key [asked_keys] {
      if {[lsearch -exact $::asked_run $key] < 0} {
        puts "FAIL $key: asked for but not run on this level"
        incr ::checked
        incr ::failed
      }
    }
  }
  say "$::level: $::checked checks, $::failed failed"
  exit [expr {$::failed > 0 || $::checked == 0}]
}

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return [join $shown ", "]
}
