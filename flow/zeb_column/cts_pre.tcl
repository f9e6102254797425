# Column clock trunk

set block [ord::get_db_block]

# Trunk settings
# BUFx16f drives the long trunk wires fastest per micron here. Every sink waits for the
# trunk, so its buffers are SLVT: in LVT the port to the tile pins took some 340 ps at SS,
# over half of the insertion limit, and SLVT buffers come about 48 ps sooner. Rows with
# fewer registers than the limit share the tap of their neighbour towards the middle, so
# that no row tree is much shallower than the others.
set ::column_trunk_cell BUFx16f_ASAP7_75t_SL
set row_min_sinks 100

proc column_add_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::column_trunk_cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::column_trunk_nets $name
  return $output_net
}

proc column_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc column_centre_y {iterm} {
  set box [[$iterm getInst] getBBox]
  return [column_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the sinks of clk_core
set root_net [[$block findBTerm clk_core] getNet]
set tile_pins {}
set sram_pins {}
set row_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "zeb_tile"} {
    dict set tile_pins [$inst getName] $iterm
  } elseif {[$master getName] eq "fakeram_256x128"} {
    lappend sram_pins $iterm
  } elseif {[$master isBlock]} {
    utl::error FLW 960 "Column clock: unknown macro [$inst getName] on clk_core."
  } else {
    lappend row_sinks $iterm
  }
}
if {[dict size $tile_pins] != 8 || [llength $sram_pins] != 16} {
  utl::error FLW 961 "Column clock: clk_core reaches [dict size $tile_pins] tiles and\
    [llength $sram_pins] SRAMs directly, not 8 and 16."
}

# Take every sink off the port's net
# The SRAM clock pins rejoin their row's register tree once it is built, since the tree
# builder would put them on its macro tree ahead of the registers.
set ::column_sram_clock_pins $sram_pins
foreach iterm [concat $sram_pins [dict values $tile_pins] $row_sinks] {
  $iterm disconnect
}

# Read the tile clock pins and the channels between them
set band_x 0
set pin_y {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
  set box [[dict get $tile_pins $name] getBBox]
  lappend pin_y [column_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set band_x [expr {max($band_x, [column_um [$box xMax]])}]
}
set channel_y {}
for {set row 0} {$row < 7} {incr row} {
  lappend channel_y [expr {([lindex $pin_y $row] + [lindex $pin_y [expr {$row + 1}]]) / 2.0}]
}

# Sort the other sinks into the eight tile rows
# Row t takes the registers between the channels next to it, so the north strip falls
# to row 0 and the bottom strip to row 7.
set rows [dict create]
for {set row 0} {$row < 8} {incr row} {
  dict set rows $row {}
}
foreach iterm $row_sinks {
  set y [column_centre_y $iterm]
  set row 7
  for {set index 0} {$index < 7} {incr index} {
    if {$y >= [lindex $channel_y $index]} {
      set row $index
      break
    }
  }
  dict lappend rows $row $iterm
}

# Merge sparse rows towards the middle
foreach {row inner} {7 6 6 5 5 4 0 1 1 2 2 3} {
  set sinks [dict get $rows $row]
  if {[llength $sinks] > 0 && [llength $sinks] < $row_min_sinks} {
    dict lappend rows $inner {*}$sinks
    dict set rows $row {}
    utl::info FLW 967 "Column clock: row $row's [llength $sinks] registers join row $inner."
  }
}

# Lay the trunks over the tiles' east strips, with their buffers in the channels
# The crossbar fills M5 and M7 over the feeder band, while M7 over the tiles stays free.
# Every branch point of a balanced tree falls midway between tile pins, which is in a
# channel, so only the last buffer of each branch sits in the band beside its row.
set tile_trunk_x [expr {$band_x - 3.0}]
set row_trunk_x [expr {$band_x - 7.0}]

# Run the spine from the port down to the middle of the column
# The spine and the first branches have a buffer in every channel. Over two tile pitches
# the routed trunk wire reached 140 ps of slew, which cost more in the next buffer than a
# buffer between saves.
set ::column_trunk_nets {}
set die_top [column_um [[$block getDieArea] yMax]]
set net [column_add_buffer clock_spine $tile_trunk_x [expr {$die_top - 4.0}] $root_net]
foreach channel {0 1 2} {
  set net [column_add_buffer clock_spine_$channel $tile_trunk_x [lindex $channel_y $channel] $net]
}
set root [column_add_buffer clock_trunk_root $tile_trunk_x [lindex $channel_y 3] $net]

# Split a net in a balanced binary tree down to single tile rows
# Branches that serve no wanted row are left out. The result gives each wanted row its
# leaf net. Without a leaf position the last level is left out, and two rows share the net
# of their branch.
proc column_add_tree {prefix trunk_x leaf_x net pin_y channel_y wanted} {
  set level_nets [list $net]
  set level_ys [list [lindex $channel_y 3]]
  set level_rows [list {0 1 2 3 4 5 6 7}]
  for {set level 1} {$level <= 3} {incr level} {
    set next_nets {}
    set next_ys {}
    set next_rows {}
    foreach net $level_nets parent_y $level_ys group $level_rows {
      set half [expr {[llength $group] / 2}]
      foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        set served 0
        foreach row $part {
          if {[lsearch -exact $wanted $row] >= 0} {
            set served 1
          }
        }
        if {!$served} {
          continue
        }
        set first [lindex $part 0]
        set last [lindex $part end]
        if {$level == 1} {
          set y [lindex $channel_y [expr {$first == 0 ? 2 : 4}]]
          set middle_net [column_add_buffer ${prefix}_0_$first $trunk_x $y $net]
          set y [lindex $channel_y [expr {$first == 0 ? 1 : 5}]]
          set branch [column_add_buffer ${prefix}_1_$first $trunk_x $y $middle_net]
        } elseif {$level == 2} {
          set y [lindex $channel_y $first]
          set branch [column_add_buffer ${prefix}_2_$first $trunk_x $y $net]
        } elseif {$leaf_x eq ""} {
          set y $parent_y
          set branch $net
        } else {
          set y [lindex $pin_y $first]
          set branch [column_add_buffer ${prefix}_$first $leaf_x $y $net]
        }
        lappend next_nets $branch
        lappend next_ys $y
        lappend next_rows $part
      }
    }
    set level_nets $next_nets
    set level_ys $next_ys
    set level_rows $next_rows
  }
  set leaves [dict create]
  foreach net $level_nets group $level_rows {
    dict set leaves [lindex $group 0] $net
  }
  return $leaves
}

# Branch the tile pins and the row taps apart at the root
# The tile trunk carries nothing but the eight tile pins, so they arrive together
# whatever the rows' taps load. The row trunk beside it ends in one tap a row.
set tile_leaves [column_add_tree clock_tile $tile_trunk_x "" $root \
  $pin_y $channel_y {0 1 2 3 4 5 6 7}]
dict for {row net} $tile_leaves {
  [dict get $tile_pins u_tile$row] connect $net
}
set wanted {}
dict for {row sinks} $rows {
  if {[llength $sinks] > 0} {
    lappend wanted $row
  }
}
set tap_nets {}
set row_leaves [column_add_tree clock_row $row_trunk_x [expr {$band_x + 5.0}] $root \
  $pin_y $channel_y $wanted]
dict for {row net} $row_leaves {
  foreach iterm [dict get $rows $row] {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  utl::info FLW 963 "Column clock: row $row taps [llength [dict get $rows $row]] registers and clock gates."
}

# Keep the trunk as built through the repairs that follow
# Each trunk buffer's net has the buffer's name with _net added. Nets named like cells
# lose their parasitics in the sign-off extraction.
foreach name $::column_trunk_nets {
  set_dont_touch [get_cells $name]
}

# Widen the trunk wires on M6 and M7, where the clock routes above the leaves
create_ndr -name column_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach name $::column_trunk_nets {
  if {[lsearch -exact $tap_nets ${name}_net] < 0} {
    assign_ndr -ndr column_trunk -net ${name}_net
  }
}

# List the nets the tree builder may buffer
# These are the row taps, every gated clock below them and the fabric clock. The spine and
# the trunks stay as built.
set build_nets $tap_nets
lappend build_nets [[[$block findBTerm clk_fabric] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend build_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $build_nets -sink_clustering_enable -repair_clock_nets \
  -max_skew 25 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L]

# Add the tree builder's own settings
# The tool gives them in TOOL_CTS_TCL, empty where it needs none.
if {![info exists ::env(TOOL_CTS_TCL)]} {
  utl::error FLW 970 "TOOL_CTS_TCL is not set; the tool include gives it, empty where the tool needs none."
}
if {$::env(TOOL_CTS_TCL) ne ""} {
  source $::env(TOOL_CTS_TCL)
}
utl::info FLW 964 "Column clock: trunks of [llength $::column_trunk_nets] buffers, trees on\
  [llength $build_nets] nets."
