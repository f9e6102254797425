# Column clock tree completion

set block [ord::get_db_block]

# Read the clock latency inside the tile from its slowest view
# The model gives the tile's own tree as its min and max clock tree paths. The value at
# the sharpest input edge of each is taken, and the two are averaged.
proc column_tile_clock_latency {} {
  set latency 0.0
  foreach cell [get_lib_cells */zeb_tile] {
    set file [get_property [get_property $cell library] filename]
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $type]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 968 "Column clock: no $type in $file."
      }
      lappend values $value
    }
    set latency [expr {max($latency, ([lindex $values 0] + [lindex $values 1]) / 2.0)}]
  }
  return $latency
}

proc column_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Collect the nets of the row trees
# Each net maps to the row whose tap it hangs from.
set tree_nets [dict create]
set pending {}
foreach row {0 1 2 3 4 5 6 7} {
  set net [$block findNet clock_row_${row}_net]
  if {$net ne "NULL"} {
    lappend pending [list $net $row]
  }
}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net row
  set pending [lrange $pending 1 end]
  dict set tree_nets $net $row
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [list [[$inst findITerm Y] getNet] $row]
    }
  }
}

# Find the registers on them, all together and row by row
set row_pins {}
set pins_of_row [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [dict exists $tree_nets $net]} {
    set pin [get_pins [$inst getName]/CLK]
    lappend row_pins $pin
    dict lappend pins_of_row [dict get $tree_nets $net] $pin
  }
}

# Delay the row trunk until the column's registers clock with the tiles' own
# The tile trunk reaches the tile pins first, and the tile's tree then adds its own
# latency. Buffers at the head of the row trunk add the same to the column's registers,
# one at a time until the two meet within a buffer's delay. Each is as strong as the
# root, since the last one drives the row trunk's long first branches.
set tile_pins {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
  lappend tile_pins [get_pins $name/clk_core]
}
estimate_parasitics -placement
set target [expr {[column_mean_arrival $tile_pins] + [column_tile_clock_latency]}]
set root [$block findInst clock_trunk_root]
set head_net [[$root findITerm Y] getNet]
set delay_count 0
while {[column_mean_arrival $row_pins] < $target - 15.0 && $delay_count < 12} {
  set delay [odb::dbInst_create $block [$root getMaster] clock_row_delay_$delay_count]
  $delay setLocation {*}[$root getLocation]
  $delay setPlacementStatus PLACED
  set delayed_net [odb::dbNet_create $block clock_row_delay_${delay_count}_net]
  $delayed_net setSigType CLOCK
  foreach name {clock_row_0_0 clock_row_0_4} {
    set branch [$block findInst $name]
    if {$branch ne "NULL"} {
      unset_dont_touch [get_cells $name]
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $delayed_net
      set_dont_touch [get_cells $name]
    }
  }
  [$delay findITerm A] connect $head_net
  [$delay findITerm Y] connect $delayed_net
  set_dont_touch [get_cells clock_row_delay_$delay_count]
  set head_net $delayed_net
  incr delay_count
  estimate_parasitics -placement
}
utl::info FLW 969 [format "Column clock: %d delay buffers on the row trunk, registers at %.1f ps\
  against %.1f ps in the tiles." $delay_count [column_mean_arrival $row_pins] $target]

# Bring an early row up to the others at its tap
# A row with fewer registers gets a shallower tree: the south row, which takes the sparse
# rows below it, clocked some 35 ps before the rest. A buffer ahead of the tap of a row
# more than 20 ps early delays that row alone, up to twice.
dict for {row pins} $pins_of_row {
  set tap [$block findInst clock_row_$row]
  for {set count 0} {$count < 2 && [column_mean_arrival $pins] < $target - 20.0} {incr count} {
    set name clock_row_${row}_trim_$count
    set trim [odb::dbInst_create $block [$root getMaster] $name]
    $trim setLocation {*}[$tap getLocation]
    $trim setPlacementStatus PLACED
    set trimmed_net [odb::dbNet_create $block ${name}_net]
    $trimmed_net setSigType CLOCK
    set input_net [[$tap findITerm A] getNet]
    unset_dont_touch [get_cells clock_row_$row]
    [$tap findITerm A] disconnect
    [$trim findITerm A] connect $input_net
    [$trim findITerm Y] connect $trimmed_net
    [$tap findITerm A] connect $trimmed_net
    set_dont_touch [get_cells clock_row_$row]
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement
  }
  utl::info FLW 973 [format "Column clock: row %d clocks its %d registers at %.1f ps after %d trim\
    buffers." $row [llength $pins] [column_mean_arrival $pins] $count]
}

# Hang each SRAM clock pin on the register tree
# Each SRAM gets a chain of buffers, one every 80 um and the last beside the pin, from the
# nearest tree or row trunk net whose arrival, with some 45 ps for each buffer of the
# chain, still comes before the registers' time. The delays below then bring the early
# chains up to it. Where only the nearest net that arrived 90 ps early was taken, the four
# buffers from the south row's tree to the last bank clocked it 88 ps after the registers'
# mean. The SRAM pin is as heavy as a dozen flops, so it never sits on a
# leaf net itself. Nets behind a clock gate are passed over, since the SRAM must see every
# edge.
set target [column_mean_arrival $row_pins]
set stage_delay 45.0
set source_nets [dict keys $tree_nets]
foreach inst [$block getInsts] {
  if {[regexp {^clock_row_(delay_[0-9]+|[0-2]_[0-7])$} [$inst getName]]} {
    lappend source_nets [[$inst findITerm Y] getNet]
  }
}
set sources {}
foreach net $source_nets {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      set box [$driver getBBox]
      set arrival [get_property [get_pins [$driver getName]/[[$pin getMTerm] getName]] arrival_max_rise]
      if {$arrival ne ""} {
        lappend sources [list $net [$box xMin] [$box yMin] $arrival]
      }
    }
  }
}
set step [ord::microns_to_dbu 80.0]
set chains {}
foreach iterm $::column_sram_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
  set pin_y [$box yMin]
  set best ""
  set least_late ""
  foreach source $sources {
    lassign $source net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set count [expr {max(1, int(ceil(double($distance) / $step)))}]
    set predicted [expr {$arrival + $count * $stage_delay}]
    set candidate [list $net $distance $x $y $count $predicted]
    if {$predicted <= $target - 10.0 && ($best eq "" || $distance < [lindex $best 1])} {
      set best $candidate
    }
    if {$least_late eq "" || $predicted < [lindex $least_late 5]} {
      set least_late $candidate
    }
  }
  if {$best eq ""} {
    if {$least_late eq ""} {
      utl::error FLW 965 "Column clock: no tree net for [[$iterm getInst] getName]."
    }
    set best $least_late
    utl::warn FLW 971 [format "Column clock: no tree net early enough for %s; the nearest to\
      time gives %.1f ps against %.1f ps." [[$iterm getInst] getName] [lindex $best 5] $target]
  }
  lassign $best net distance x y count predicted
  regexp {u_bank_(index|value)([0-7])} [[$iterm getInst] getName] -> kind bank
  set head ""
  for {set index 1} {$index <= $count} {incr index} {
    set name clock_sram_$kind${bank}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    $buffer setLocation [expr {$x + ($pin_x - $x) * $index / $count}] [expr {$y + ($pin_y - $y) * $index / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$head eq ""} {
      set head $buffer
    }
  }
  $iterm connect $net
  lappend chains [list $iterm $head]
  utl::info FLW 972 [format "Column clock: %s hangs on %s by %d buffers, due at %.1f ps." \
    [[$iterm getInst] getName] [[[$head findITerm A] getNet] getName] $count $predicted]
}
detailed_placement
estimate_parasitics -placement

# Clock the two SRAM rows at each end of the column 40 ps after the registers
# Their write data come from registers in the middle of the column over up to 450 um of
# buffered wire. Once the SRAM inputs were held to the model's slew range, these paths missed
# by up to 23 ps at sign-off, and still by 7 ps with these rows clocked 20 ps after the
# registers. Their read paths into the crossbar keep 140 ps or more at SS, and the repair
# mends the hold paths that the later edge shortens. The inner rows clock within 20 ps
# before the registers.
set row_heights {}
foreach chain $chains {
  lappend row_heights [[[lindex $chain 0] getInst] getLocation]
}
set row_heights [lsort -integer -unique [lmap location $row_heights { lindex $location 1 }]]
set outer_rows [concat [lrange $row_heights 0 1] [lrange $row_heights end-1 end]]
set due [dict create]
foreach chain $chains {
  set iterm [lindex $chain 0]
  set height [lindex [[$iterm getInst] getLocation] 1]
  dict set due [[$iterm getInst] getName] [expr {$height in $outer_rows ? $target + 40.0 : $target - 20.0}]
}

# Delay the early chains at their heads until each SRAM clocks at its time
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach chain $chains {
    lassign $chain iterm head
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin arrival_max_rise] >= [dict get $due [[$iterm getInst] getName]]} {
      continue
    }
    set input [[$head findITerm A] getNet]
    set name [$head getName]_delay_$round
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $delay setLocation {*}[$head getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    [$head findITerm A] connect $net
    incr added
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach chain $chains {
  lassign $chain iterm head
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  utl::info FLW 966 [format "Column clock: %s clocks at %.1f ps, due at %.1f ps, registers at %.1f ps." \
    [[$iterm getInst] getName] [get_property $pin arrival_max_rise] \
    [dict get $due [[$iterm getInst] getName]] $target]
}

# Clock the broadcast head's data registers one buffer late
# They take the activation stream from banks at the far end of the column, the longest
# crossbar paths, while their outputs had some 70 ps to spare into u_tile0's broadcast
# pins. A buffer on each leaf net moves their capture edge later by its delay, and the
# repair below mends any hold path into them that this makes too short.
set head_leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_broadcast_head\.bc_(data|tag|valid)} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict lappend head_leaves [[$clock_pin getNet] getName] [$inst getName]/CLK
    }
  }
}
set head_count 0
dict for {net_name pins} $head_leaves {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] \
    -buffer_name clock_head_delay_$head_count -net_name clock_head_delay_${head_count}_net
  incr head_count
}
detailed_placement
utl::info FLW 962 "Column clock: $head_count delay buffers on the broadcast head's leaf nets."

# Repair with the tree built
source [file join [file dirname [info script]] .. common post_cts.tcl]
