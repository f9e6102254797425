# Functional ECO on the routed column

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# Note the cells of the start, and which of them the router must not move
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
utl::info FLW 1001 "ECO: [dict size $start_cells] cells in the start layout."

# Count the free sites where the patch can go
# The north strip spans the core above u_tile0, and the feeder band lies between the tiles
# and the index SRAMs. Fill cells mark the free sites.
source $::env(ECO_GEOMETRY)
set die_box [$block getDieArea]
column::fit_width [ord::dbu_to_microns [$die_box xMax]]
set site_dbu [ord::microns_to_dbu $column::site_width]
set areas [dict create \
  north_strip [list 0 $column::tile_top [ord::dbu_to_microns [$die_box xMax]] $column::core_top] \
  feeder_band [list $column::band_x 0 $column::index_x $column::tile_top]]

proc area_of {x y} {
  dict for {name box} $::areas {
    lassign $box x0 y0 x1 y1
    if {$x >= [ord::microns_to_dbu $x0] && $x < [ord::microns_to_dbu $x1] \
      && $y >= [ord::microns_to_dbu $y0] && $y < [ord::microns_to_dbu $y1]} {
      return $name
    }
  }
  return elsewhere
}

set free_sites [dict create north_strip 0 feeder_band 0 elsewhere 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict incr free_sites [area_of [$box xMin] [$box yMin]] [expr {([$box xMax] - [$box xMin]) / $site_dbu}]
  }
}
set channel [open [file join $report_dir free_sites.rpt] w]
puts $channel "# area free_sites free_um2, from the fill cells of the start layout"
dict for {name count} $free_sites {
  puts $channel [format "%s %d %.1f" $name $count [expr {$count * $column::site_width * $column::row_height}]]
  utl::info FLW 1017 "ECO: $count free sites in the $name."
}
close $channel

# Take out the fill and open the routing for changes
# The fill is noted first, so that it can go back wherever no new cell stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Read the patch
set plan [open $::env(ECO_PLAN) r]
set lines [split [read $plan] "\n"]
close $plan

proc plan_net {kind name} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1002 "ECO: the layout has no net $name."
      }
    }
    port {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 1003 "ECO: the layout has no port net $name."
      }
      set net [$term getNet]
    }
    default {
      utl::error FLW 1004 "ECO: unknown net kind $kind."
    }
  }
  return $net
}

# Swap a new flop for its scan twin
proc scan_master {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return $master_name
}

set added {}
set new_flops {}
set clock_pins {}
set removed {}
foreach line $lines {
  set fields [split [string trim $line]]
  if {[llength $fields] == 0} {
    continue
  }
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master_name [scan_master $master_name]
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 1005 "ECO: no cell $master_name."
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      if {[string match SDF* $master_name]} {
        lappend new_flops $inst
      }
    }
    connect {
      lassign $fields - name pin kind net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set net [plan_net $kind $net_name]
      $iterm connect $net
      touch $net
    }
    clock {
      lassign $fields - name pin port
      lappend clock_pins [list [$block findInst $name] $pin $port]
    }
    rewire {
      lassign $fields - name pin kind net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1006 "ECO: the layout has no cell $name."
      }
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [plan_net $kind $net_name]
      $iterm connect $net
      touch $net
    }
    rewire_port {
      lassign $fields - name kind net_name
      set term [$block findBTerm $name]
      touch [$term getNet]
      $term disconnect
      set net [plan_net $kind $net_name]
      $term connect $net
      touch $net
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 1007 "ECO: unparsed plan line: $line"
    }
  }
}
utl::info FLW 1008 "ECO: [llength $added] cells added, [llength $new_flops] of them scan flops,\
  [llength $removed] registers removed."

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# Sweep the gates that drive nothing any more
# Buffers, gates and ties whose every output has lost its loads go, round after round, back
# to the registers and ports. Registers, macros and cells without outputs stay.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set candidates [lmap inst [$block getInsts] { $inst getName }]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $inst] || ![drives_nothing $inst]} {
      continue
    }
    set name [$inst getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        touch $net
        if {![$iterm isOutputSignal]} {
          lappend inputs $net
        }
      }
    }
    odb::dbInst_destroy $inst
    lappend swept $name
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [[$iterm getInst] getName]
        }
      }
    }
  }
  set candidates [lsort -unique $next]
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 1009 "ECO: [llength $swept] cells swept."

# Note the start cells that stay, with their masters
# The repairs below name new buffers from a counter and may take the name of a swept cell, so
# the names of removed cells are kept apart too.
set start_masters [dict create]
set start_removed [dict create]
dict for {name status} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict set start_removed $name 1
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_masters $name [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}

proc rename_reused {} {
  set renamed 0
  dict for {name -} $::start_removed {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst rename "eco_reused_$name"
      incr renamed
    }
  }
  return $renamed
}

# Place each new cell at the middle of the cells it connects to
# New cells that only meet other new cells take their places from those in later rounds.
proc place_near {inst {fanout_limit 40}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    if {![place_near $inst]} {
      lappend left $inst
    }
  }
  set unplaced $left
}
set left {}
foreach inst $unplaced {
  if {![place_near $inst 100000]} {
    lappend left $inst
  }
}
set unplaced $left
if {[llength $unplaced] > 0} {
  utl::error FLW 1010 "ECO: [llength $unplaced] new cells meet no placed cell."
}

# Legalize the new cells with every start cell locked
proc lock_start {lock} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      continue
    }
    if {$lock} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {[$inst getPlacementStatus] eq "LOCKED" && [dict get $::start_cells $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

lock_start 1
detailed_placement
lock_start 0
check_placement -verbose

# Take the scan enable from the nearest start flop
# The port net alone reaches the scan enable buffers, so a new flop there would break its slew.
set enable_taps {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    set box [$inst getBBox]
    lappend enable_taps [list $net [$box xMin] [$box yMin]]
  }
}
foreach inst $new_flops {
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach tap $enable_taps {
    lassign $tap net x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1019 "ECO: no scan enable net near [$inst getName]."
  }
  [$inst findITerm SE] connect $best
  touch $best
}
utl::info FLW 1020 "ECO: [llength $new_flops] new flops on the scan enable nets of their neighbours."

# Hang each new flop on the nearest leaf of its clock tree
# A leaf is a net from a clock buffer to flop clock pins of the same clock.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {$sink eq "" && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sink $iterm
    }
  }
  if {$driver eq "" || $sink eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [[$sink getInst] getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set box [$driver getBBox]
  lappend leaves [list $net [get_name [lindex $clocks 0]] [$box xMin] [$box yMin]]
}
utl::info FLW 1011 "ECO: [llength $leaves] clock leaf nets."

foreach entry $clock_pins {
  lassign $entry inst pin port
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net clock x y
    if {$clock ne $port} {
      continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1012 "ECO: no leaf of $port for [$inst getName]."
  }
  [$inst findITerm $pin] connect $best
  $best setSigType CLOCK
  touch $best
}

# Stitch the new flops into the chains of their clock in pairs
# Each pair goes in behind the nearest flop of a chain whose flops share its clock, so no chain
# mixes clocks and the chains keep their parity and their end inverters where they can.
set chains [dict create]
set inverted [dict create]
set channel [open $::env(ECO_START_CHAINS) r]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  dict set chains [lindex $line 0] [lrange $line 3 end]
  dict set inverted [lindex $line 0] [lindex $line 2]
}
close $channel

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set hosts [dict create]
dict for {chain names} $chains {
  set clock [get_name [lindex [get_property [get_pins [lindex $names 0]/CLK] clocks] 0]]
  foreach name [lrange $names 0 end-1] {
    set box [[$block findInst $name] getBBox]
    dict lappend hosts $clock [list $chain $name [$box xMin] [$box yMin]]
  }
}
set flop_clocks [dict create]
foreach entry $clock_pins {
  lassign $entry inst pin port
  dict set flop_clocks [$inst getName] $port
}
set ordered [lsort -command {apply {{a b} {
  set ya [[lindex $a 0] yMin]
  set yb [[lindex $b 0] yMin]
  if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
  return [expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}]
}}} [lmap inst $new_flops { list [$inst getBBox] $inst }]]
set ordered [lmap entry $ordered { lindex $entry 1 }]
set groups {}
foreach clock [lsort [dict keys $hosts]] {
  set flops {}
  foreach inst $ordered {
    if {[dict get $flop_clocks [$inst getName]] eq $clock} {
      lappend flops $inst
    }
  }
  for {set index 0} {$index < [llength $flops]} {incr index 2} {
    lappend groups [list $clock [lrange $flops $index [expr {$index + 1}]]]
  }
}
if {[tcl::mathop::+ 0 {*}[lmap group $groups { llength [lindex $group 1] }]] != [llength $new_flops]} {
  utl::error FLW 1025 "ECO: some new flops have a clock that no scan chain holds."
}
set inserted [dict create]
foreach entry $groups {
  lassign $entry clock group
  set box [[lindex $group 0] getBBox]
  set best ""
  foreach host [dict get $hosts $clock] {
    lassign $host chain name x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain $name]
    }
  }
  lassign $best - chain name
  set names [dict get $chains $chain]
  set position [lsearch -exact $names $name]
  set successor [[$block findInst [lindex $names [expr {$position + 1}]]] findITerm SI]
  set previous [qn_net [$block findInst $name]]
  touch $previous
  foreach inst $group {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
    touch $previous
  }
  $successor disconnect
  $successor connect $previous
  dict set chains $chain [linsert $names [expr {$position + 1}] {*}[lmap inst $group { $inst getName }]]
  dict incr inserted $chain [llength $group]
}

# Mend the parity of a chain that took an odd number
# The end inverter goes in, or comes out, in front of the buffer that drives the port, so the
# port keeps its net and its buffer.
proc port_buffer {port} {
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 1026 "ECO: no buffer drives port [$port getName]."
}

dict for {chain count} $inserted {
  if {$count % 2 == 0} {
    continue
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer_input [[port_buffer $port] findITerm A]
  set end_net [$buffer_input getNet]
  if {[dict get $inverted $chain]} {
    set inverter [$block findInst "scan_chain${chain}_inverter"]
    if {$inverter eq "NULL" || [[$inverter findITerm Y] getNet] ne $end_net} {
      utl::error FLW 1027 "ECO: scan_chain${chain}_inverter does not drive the buffer of scan_out\[$chain\]."
    }
    set chain_net [[$inverter findITerm A] getNet]
    lappend removed [$inverter getName]
    dict unset start_masters [$inverter getName]
    dict set start_removed [$inverter getName] 1
    odb::dbInst_destroy $inverter
    $buffer_input disconnect
    odb::dbNet_destroy $end_net
    $buffer_input connect $chain_net
    touch $chain_net
    dict set inverted $chain 0
  } else {
    set master [$db findMaster INVx2_ASAP7_75t_L]
    set inverter [odb::dbInst_create $block $master "eco_scan_chain${chain}_inverter"]
    set box [[$buffer_input getInst] getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
    lappend added $inverter
    set out_net [odb::dbNet_create $block "eco_scan_chain${chain}_out"]
    $buffer_input disconnect
    [$inverter findITerm A] connect $end_net
    [$inverter findITerm Y] connect $out_net
    $buffer_input connect $out_net
    touch $end_net
    touch $out_net
    dict set inverted $chain 1
  }
}

set channel [open [file join $report_dir scan_chains.rpt] w]
puts $channel "# chain flops inverter flop_names_from_scan_in"
dict for {chain names} $chains {
  puts $channel "$chain [llength $names] [dict get $inverted $chain] $names"
  utl::info FLW 1013 "ECO: chain $chain has [llength $names] flops, [expr {[dict exists $inserted $chain] ? [dict get $inserted $chain] : 0}] of them new."
}
close $channel

# Constrain the patched netlist from the column's constraints again
# The start's written constraints name the pins of the start alone, so a new synchronizer stage
# would miss the exceptions of its crossing. Port budgets count from the mean clock arrival of
# the built tree, as after the start's clock tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair the patched logic alone
# Every start cell and every net that the patch left alone is held, so the repair can only
# size the new cells and buffer the new and rewired nets.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set reused [rename_reused]

# Repair setup and hold on the patched logic
# A start cell that a repair resizes or moves all the same gets its master and place back.
source $::env(ECO_REPAIR_TCL)
incr reused [rename_reused]
utl::info FLW 1024 "ECO: $reused new cells renamed that had taken the name of a removed start cell."
set restored_masters 0
set restored_places 0
dict for {name start} $start_masters {
  lassign $start master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1021 "ECO: the repair removed start cell $name."
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored_masters
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored_places
  }
}
utl::info FLW 1022 "ECO: $restored_masters start cells given their masters back and $restored_places their\
  places back after the repair."
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Legalize the repair's buffers and count every net the patch reaches
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![$inst isPlaced]} {
    utl::error FLW 1014 "ECO: [$inst getName] was left unplaced."
  }
}
lock_start 1
detailed_placement
lock_start 0
check_placement -verbose
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Route the touched nets again
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt]
detailed_route -output_drc [file join $report_dir 5_route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 0

# Fill the rows again
# The start's fill goes back where it does not overlap a new cell, and the rest of each
# gap is filled anew.
set rows [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  # Compare boxes, since a flipped cell's location is not its lower left corner
  lassign $filler name master_name x y orient left bottom right
  set master [$db findMaster $master_name]
  set clear 1
  if {[dict exists $rows $bottom]} {
    foreach span [dict get $rows $bottom] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [dict get $start_cells $name]
    incr restored
  }
}
utl::info FLW 1016 "ECO: $restored of [llength $fillers] fill cells back in place."
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

# Write the patched layout and what changed
set added_now {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_now "[$inst getName] [[$inst getMaster] getName]"
  }
}
set gone {}
dict for {name status} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend gone $name
  }
}
set placed_in [dict create north_strip 0 feeder_band 0 elsewhere 0]
foreach entry $added_now {
  set inst [$block findInst [lindex $entry 0]]
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set box [$inst getBBox]
    dict incr placed_in [area_of [$box xMin] [$box yMin]]
  }
}
set channel [open [file join $report_dir eco_cells.rpt] w]
puts $channel "# logic cells added by area: $placed_in"
puts $channel "# added cells, fill included: [llength $added_now]"
puts $channel [join $added_now "\n"]
puts $channel "# removed cells: [llength $gone]"
puts $channel [join $gone "\n"]
puts $channel "# nets routed again: $rerouted"
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
dict for {name count} $placed_in {
  utl::info FLW 1018 "ECO: $count new logic cells in the $name."
}

# List the start cells that the patch removed, fill left out, for the sign-off's frozen check
set fill_names [dict create]
foreach filler $fillers {
  dict set fill_names [lindex $filler 0] 1
}
set channel [open [file join $report_dir removed_cells.txt] w]
set removed_logic 0
foreach name [lsort $gone] {
  if {![dict exists $fill_names $name]} {
    puts $channel $name
    incr removed_logic
  }
}
close $channel
utl::info FLW 1023 "ECO: $removed_logic start cells removed, fill left out."

utl::info FLW 1015 "ECO: [llength $added_now] cells added with fill, [llength $gone] start cells removed,\
  $rerouted nets routed again."
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
