# Placed cells by kind

proc say {text} {
  puts "count_cells: $text"
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc commas {number} {
  return [regsub -all {\d(?=(\d{3})+$)} $number {&,}]
}

proc base_name {master_name} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master_name {}]
}

# List the rules in the order they are tried
set rules {
  macro.block      "macro: master of LEF class BLOCK (tiles, SRAMs), counted apart"
  physical.fill    "physical only: fill (master FILLER*)"
  physical.decap   "physical only: decap (master DECAP*)"
  tap.tap          "tap and tie: tap and end cells (master TAPCELL*)"
  tap.tie          "tap and tie: tie cells (master TIEHI*, TIELO*)"
  hold.hold        "hold buffers: instance hold<n>"
  clock.gate       "clock tree: clock gates (master ICG*)"
  clock.trunk      "clock tree: trunk buffers of the column's clock scripts (instance clock_*)"
  clock.builder    "clock tree: buffers of the clock tree builder (instance clkbuf_*)"
  clock.net        "clock tree: any other buffer or inverter that drives a clock net"
  scan.flop        "scan: scan flops (master SDF*)"
  scan.inverter    "scan: chain inverters of the scan stitch (instance scan_chain<n>_inverter)"
  repair.rebuffer  "timing repair: instance rebuffer<n>"
  repair.split     "timing repair: instance split<n>"
  repair.load_slew "timing repair: instance load_slew<n>"
  repair.max_cap   "timing repair: instance max_cap<n>"
  repair.max_length "timing repair: instance max_length<n>"
  repair.wire      "timing repair: instance wire<n>"
  repair.input     "timing repair: port buffers, instance input<n>"
  repair.output    "timing repair: port buffers, instance output<n>"
  repair.remap     "timing repair: remapped gates, instance remap<n>"
  repair.write     "timing repair: bank write data repeaters, instance write_index<b>_<n>, write_value<b>_<n>"
  logic.flop       "logic: plain flops (master DFF*) with a synthesis name"
  logic.gate       "logic: gates, buffers and inverters with a synthesis name"
}
set gate_pattern {^(A2O1A1I|A2O1A1O1I|O2A1O1I|N?AND[2-5]|N?OR[2-5]|XN?OR2|AOI?[0-9]+|OAI?[0-9]+|INV|CKINVDC|BUF|HB[1-4]|FA|HA|MAJI?)x}
set buffer_pattern {^(BUF|INV|CKINVDC|HB[1-4])x}
set repair_pattern {^(rebuffer|split|load_slew|max_cap|max_length|wire|input|output|remap)[0-9]+$}

# Synthesis names cells _<n>_ and registers by their signal with a $ suffix.
proc synthesis_name {name} {
  return [expr {[regexp {^_[0-9]+_$} $name] || [string first "\$" $name] >= 0}]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc classify {inst} {
  set master [$inst getMaster]
  set cell [base_name [$master getName]]
  set name [$inst getName]
  set buffer [regexp $::buffer_pattern $cell]

  if {[$master isBlock]} {
    return macro.block
  }
  if {[string match FILLER* $cell]} {
    return physical.fill
  }
  if {[string match DECAP* $cell]} {
    return physical.decap
  }
  if {[string match TAPCELL* $cell]} {
    return tap.tap
  }
  if {[regexp {^TIE(HI|LO)} $cell]} {
    return tap.tie
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold.hold
  }
  if {[string match ICG* $cell]} {
    return clock.gate
  }
  if {$buffer && [string match clock_* $name]} {
    return clock.trunk
  }
  if {$buffer && [string match clkbuf_* $name]} {
    return clock.builder
  }
  if {$buffer && [drives_clock $inst]} {
    return clock.net
  }
  if {[string match SDF* $cell]} {
    return scan.flop
  }
  if {$buffer && [regexp {^scan_chain[0-9]+_inverter$} $name]} {
    return scan.inverter
  }
  if {[regexp $::repair_pattern $name -> prefix]} {
    return repair.$prefix
  }
  if {$buffer && [regexp {^write_(index|value)[0-7]_[0-9]+$} $name]} {
    return repair.write
  }
  if {[synthesis_name $name] && [string match DFF* $cell]} {
    return logic.flop
  }
  if {[synthesis_name $name] && [regexp $::gate_pattern $cell]} {
    return logic.gate
  }
  return ""
}

# Read the layout
set layout [setting COUNT_LAYOUT]
if {$layout eq "" || ![file readable $layout]} {
  say "FAIL: cannot read the layout '$layout' (COUNT_LAYOUT)"
  exit 1
}
say "reading $layout"
if {[catch {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach lef [setting COUNT_LEFS] {
      read_lef $lef
    }
    read_def $layout
  }
} message]} {
  say "FAIL: cannot read $layout: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  say "FAIL: $layout holds no placed design"
  exit 1
}
set design [$block getName]
say "$design, [commas [llength [$block getInsts]]] instances"

# Print the rules
say "rules, tried in this order (first match wins):"
foreach {key text} $rules {
  puts [format "  %-18s %s" $key $text]
}
puts "  A synthesis name is _<n>_ or a register name with \$. Cells resized by repair keep their"
puts "  synthesis name and stay in logic. Any other cell falls into no kind and fails the count."

# Count every instance by its rule
set counts [dict create]
foreach {key text} $rules {
  dict set counts $key 0
}
set macros [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set key [classify $inst]
  if {$key eq ""} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr counts $key
  if {$key eq "macro.block"} {
    dict incr macros [[$inst getMaster] getName]
  }
}
if {[llength $unknown] > 0} {
  say "FAIL: [llength $unknown] cells fall into no kind:"
  foreach entry [lrange $unknown 0 19] {
    puts "  $entry"
  }
  if {[llength $unknown] > 20} {
    puts "  and [expr {[llength $unknown] - 20}] more"
  }
  exit 1
}
say "every instance of $design falls into one kind"

# Save the counts for the level above
set output [setting COUNT_OUTPUT]
if {$output ne ""} {
  set file [open $output w]
  puts $file [list design $design counts $counts macros $macros]
  close $file
  say "counts of $design written to $output"
}

# Take the tile's counts for the whole column
set levels [list $design]
set level_counts [dict create $design $counts]
set level_macros [dict create $design $macros]
set tile_file [setting COUNT_TILE]
if {$tile_file ne ""} {
  if {![file readable $tile_file]} {
    say "FAIL: cannot read the tile counts $tile_file (COUNT_TILE)"
    exit 1
  }
  set file [open $tile_file]
  set tile [read $file]
  close $file
  if {[catch {dict get $tile design} tile_design] || [catch {dict get $tile counts} tile_counts] ||
      [catch {dict get $tile macros} tile_macros] || [dict size $tile_counts] != [dict size $counts]} {
    say "FAIL: $tile_file holds no counts of a level"
    exit 1
  }
  if {![dict exists $macros $tile_design]} {
    say "FAIL: $design holds no instance of $tile_design"
    exit 1
  }
  set copies [dict get $macros $tile_design]
  set column_counts [dict create]
  dict for {key count} $counts {
    dict set column_counts $key [expr {$count + $copies * [dict get $tile_counts $key]}]
  }
  set column_macros $macros
  dict for {name count} $tile_macros {
    dict incr column_macros $name [expr {$copies * $count}]
  }
  set levels [list $tile_design top column]
  set level_counts [dict create $tile_design $tile_counts top $counts column $column_counts]
  set level_macros [dict create $tile_design $tile_macros top $macros column $column_macros]
  say "column = top + $copies x $tile_design"
}

# Print the table
set kinds {
  logic  "logic"
  scan   "scan"
  clock  "clock tree"
  repair "timing repair"
  hold   "hold buffers"
  tap    "tap and tie"
}
set estimates [setting COUNT_ESTIMATES]
proc row {label values} {
  set line [format "%-26s" $label]
  foreach value $values {
    append line [format " %12s" $value]
  }
  puts $line
}

puts ""
row "kind (rule)" $levels
set placed [dict create]
foreach {kind title} $kinds {
  set totals {}
  foreach level $levels {
    set total 0
    dict for {key count} [dict get $level_counts $level] {
      if {[string match $kind.* $key]} {
        incr total $count
      }
    }
    dict incr placed $level $total
    lappend totals [commas $total]
  }
  row $title $totals
  foreach {key text} $rules {
    if {[string match $kind.* $key]} {
      row "  [lindex [split $key .] 1]" [lmap level $levels { commas [dict get $level_counts $level $key] }]
    }
  }
}
row "placed cells" [lmap level $levels { commas [dict get $placed $level] }]
row "  without tap and tie" [lmap level $levels {
  commas [expr {[dict get $placed $level] - [dict get $level_counts $level tap.tap] - [dict get $level_counts $level tap.tie]}]
}]
if {$estimates ne ""} {
  row "estimate" [lmap level $levels {
    expr {[dict exists $estimates $level] ? [commas [dict get $estimates $level]] : "-"}
  }]
  row "placed / estimate" [lmap level $levels {
    expr {[dict exists $estimates $level] ?
      [format "%.2f" [expr {double([dict get $placed $level]) / [dict get $estimates $level]}]] : "-"}
  }]
}
row "physical only" [lmap level $levels {
  commas [expr {[dict get $level_counts $level physical.fill] + [dict get $level_counts $level physical.decap]}]
}]
row "  fill" [lmap level $levels { commas [dict get $level_counts $level physical.fill] }]
row "  decap" [lmap level $levels { commas [dict get $level_counts $level physical.decap] }]
set macro_names [lsort -unique [concat {*}[lmap level $levels { dict keys [dict get $level_macros $level] }]]]
row "macros" [lmap level $levels { commas [dict get $level_counts $level macro.block] }]
foreach name $macro_names {
  row "  $name" [lmap level $levels {
    expr {[dict exists $level_macros $level $name] ? [dict get $level_macros $level $name] : 0}
  }]
}
puts ""

# Split the synthesized netlist by unit
set netlist [setting COUNT_NETLIST]
if {$netlist eq ""} {
  say "$design counted"
  exit 0
}
if {![file readable $netlist]} {
  say "FAIL: cannot read the netlist $netlist (COUNT_NETLIST)"
  exit 1
}
say "reading $netlist"

# Raise the recursion limit, because the cone walks recurse once per logic level.
interp recursionlimit {} 20000

# Find a register's group from its name
# The crossbar is split into its grant, bank read and stream registers.
proc register_group {name} {
  if {[string first . $name] < 0} {
    return column
  }
  set unit [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {}]
  if {$unit eq "u_crossbar"} {
    set register [lindex [split $name .] 1]
    if {[string match granted_* $register]} {
      return crossbar.grant
    }
    if {[string match bank_read* $register]} {
      return crossbar.bank_read
    }
    return crossbar.stream
  }
  return $unit
}

set groups {
  crossbar.grant     "crossbar select"      "u_crossbar grant registers (granted_*)"
  crossbar.select    "crossbar select"      "u_crossbar logic between its register groups"
  crossbar.bank_read "bank read and stream registers" "u_crossbar bank read registers (bank_read)"
  crossbar.stream    "bank read and stream registers" "u_crossbar stream registers (feed_*, activation_tag_*, weight_last_*)"
  u_fill_fifo        "FIFOs"                "u_fill_fifo"
  u_result_fifo      "FIFOs"                "u_result_fifo"
  u_feeder0          "feeder tables"        "u_feeder0, activation feeder"
  g_weight           "feeder tables"        "g_weight[0..7].u_feeder, weight feeders"
  u_fill_decoder     "decoder"              "u_fill_decoder"
  u_broadcast_head   "broadcast head"       "u_broadcast_head"
  u_result_collector "result collector"     "u_result_collector"
  g_bank             "other"                "g_bank[0..7].u_arbiter, bank arbiters"
  u_reset_ctrl       "other"                "u_reset_ctrl"
  column             "other"                "zeb_column's own registers (unit_reset)"
  u_fill_framer      "other"                "u_fill_framer"
  u_result_port      "other"                "u_result_port"
  shared             "other"                "logic of several units that writes no single unit"
}
set group_bit [dict create]
set index 0
foreach {group category text} $groups {
  dict set group_bit $group [expr {1 << $index}]
  incr index
}
set crossbar_mask [expr {[dict get $group_bit crossbar.grant] | [dict get $group_bit crossbar.bank_read] |
  [dict get $group_bit crossbar.stream]}]

# Parse the cells and their pins
# Macro pins are left out, so nets from or to a macro or a port end a cone.
set file [open $netlist]
set db [ord::get_db]
set cells {}
set master_of [dict create]
set pin_direction [dict create]
set driver [dict create]
set driver_of [dict create]
set loads [dict create]
set inputs_of [dict create]
set macro_count 0
set current ""
set in_header 0
set line_number 0
set failure ""
while {[gets $file line] >= 0} {
  incr line_number
  if {$in_header} {
    set in_header [expr {![string match "*);" [string trimright $line]]}]
    continue
  }
  if {$current ne ""} {
    if {[regexp {^\s*\);\s*$} $line]} {
      set current ""
    } elseif {[regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin net]} {
      if {$current eq "macro"} {
        continue
      }
      set net [string trim [string trimleft [string trim $net] \\]]
      if {[string match "\{*" $net]} {
        set failure "line $line_number: a bus on a cell pin"
        break
      }
      if {$net eq "" || [regexp {^[0-9]+'[bh]} $net]} {
        continue
      }
      if {[dict get $pin_direction $current_master $pin] eq "OUTPUT"} {
        dict lappend driver_of $current $net
        dict set driver $net $current
      } else {
        dict lappend loads $net $current
        dict lappend inputs_of $current $net
      }
    } else {
      set failure "line $line_number: unparsed pin '[string range $line 0 80]'"
      break
    }
    continue
  }
  if {[regexp {^\s*(//.*|/\*.*\*/)?\s*$} $line] ||
      [regexp {^\s*(input|output|inout|wire)\s} $line] || [regexp {^\s*endmodule} $line]} {
    continue
  }
  if {[regexp {^module\s} $line]} {
    set in_header [expr {![string match "*);" [string trimright $line]]}]
    continue
  }
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master_name name]} {
    set name [string trimleft $name \\]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      set failure "line $line_number: $name has the unknown master $master_name"
      break
    }
    if {[$master isBlock]} {
      incr macro_count
      set current macro
      continue
    }
    set current $name
    set current_master $master_name
    if {![dict exists $pin_direction $master_name]} {
      foreach mterm [$master getMTerms] {
        dict set pin_direction $master_name [$mterm getName] [$mterm getIoType]
      }
    }
    lappend cells $name
    dict set master_of $name $master_name
    continue
  }
  set failure "line $line_number: unparsed '[string range $line 0 80]'"
  break
}
close $file
if {$failure ne ""} {
  say "FAIL: $netlist, $failure"
  exit 1
}
if {[llength $cells] == 0} {
  say "FAIL: $netlist holds no cells"
  exit 1
}
say "[commas [llength $cells]] cells and $macro_count macros"

# Mark the registers
set group_of [dict create]
foreach cell $cells {
  if {[regexp {^(DFF|SDF|ICG)} [dict get $master_of $cell]]} {
    set group [register_group $cell]
    if {![dict exists $group_bit $group]} {
      say "FAIL: register $cell belongs to no known unit ($group)"
      exit 1
    }
    dict set group_of $cell $group
  }
}
say "[commas [dict size $group_of]] registers"

# Collect the groups a cell reads, back to registers, macros and ports
proc reads {cell} {
  if {[info exists ::read_mask($cell)]} {
    return $::read_mask($cell)
  }
  set mask 0
  if {[dict exists $::inputs_of $cell]} {
    foreach net [dict get $::inputs_of $cell] {
      if {![dict exists $::driver $net]} {
        continue
      }
      set source [dict get $::driver $net]
      if {[dict exists $::group_of $source]} {
        set mask [expr {$mask | [dict get $::group_bit [dict get $::group_of $source]]}]
      } else {
        set mask [expr {$mask | [reads $source]}]
      }
    }
  }
  set ::read_mask($cell) $mask
  return $mask
}

# Collect the groups a cell writes
proc writes {cell} {
  if {[info exists ::write_mask($cell)]} {
    return $::write_mask($cell)
  }
  set mask 0
  if {[dict exists $::driver_of $cell]} {
    foreach net [dict get $::driver_of $cell] {
      if {![dict exists $::loads $net]} {
        continue
      }
      foreach sink [dict get $::loads $net] {
        if {[dict exists $::group_of $sink]} {
          set mask [expr {$mask | [dict get $::group_bit [dict get $::group_of $sink]]}]
        } else {
          set mask [expr {$mask | [writes $sink]}]
        }
      }
    }
  }
  set ::write_mask($cell) $mask
  return $mask
}

proc single {mask} {
  return [expr {$mask != 0 && ($mask & ($mask - 1)) == 0}]
}

# Give each logic cell a group
# A register's own hold mux reads its register and others, and stays with its register.
set bit_group [dict create]
dict for {group bit} $group_bit {
  dict set bit_group $bit $group
}
set logic_count [dict create]
set register_count [dict create]
foreach {group category text} $groups {
  dict set logic_count $group 0
  dict set register_count $group 0
}
foreach cell $cells {
  if {[dict exists $group_of $cell]} {
    dict incr register_count [dict get $group_of $cell]
    continue
  }
  set read [reads $cell]
  set written [writes $cell]
  if {[single $read]} {
    set group [dict get $bit_group $read]
  } elseif {$read != 0 && [single $written] && ($written & $read) != 0} {
    set group [dict get $bit_group $written]
  } elseif {$read != 0 && ($read & ~$crossbar_mask) == 0} {
    set group crossbar.select
  } elseif {[single $written]} {
    set group [dict get $bit_group $written]
  } else {
    set group shared
  }
  dict incr logic_count $group
}

# Print the split
say "split rules, tried in this order:"
puts "  A register belongs to the unit in its name."
puts "  A logic cell belongs to the one group whose registers it reads."
puts "  A cell that reads several groups belongs to the one group it writes, if it reads that group too,"
puts "  then to the crossbar select if it reads crossbar registers alone,"
puts "  then to the one group it writes, and otherwise to the shared logic."
puts ""
puts [format "%-72s %9s %9s %9s" "unit (group)" registers logic cells]
set category_count [dict create]
set total 0
foreach {group category text} $groups {
  set registers [dict get $register_count $group]
  set logic [dict get $logic_count $group]
  puts [format "%-72s %9s %9s %9s" $text [commas $registers] [commas $logic] [commas [expr {$registers + $logic}]]]
  dict incr category_count $category [expr {$registers + $logic}]
  incr total [expr {$registers + $logic}]
}
puts ""
puts [format "%-32s %9s %7s" "top unit" cells share]
dict for {category count} $category_count {
  puts [format "%-32s %9s %6.1f%%" $category [commas $count] [expr {100.0 * $count / $total}]]
}
puts [format "%-32s %9s" total [commas $total]]
puts ""
if {$total != [llength $cells]} {
  say "FAIL: the split holds $total of [llength $cells] cells"
  exit 1
}
say "$design counted, its netlist split by unit"
exit 0
