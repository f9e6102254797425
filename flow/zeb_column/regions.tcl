# Placement regions along the data flow

set block [ord::get_db_block]

# Region density, register lane width and the pull of the crossbar registers
set density 0.4
set request_density 0.2
set lane_width 14.0
set pull 0.5
set halo_x $::env(MACRO_ROWS_HALO_X)
set band_left [expr {$column::band_x + $halo_x}]
set band_right [expr {$column::index_x - $halo_x}]
set band_width [expr {$band_right - $band_left}]
set ::middle [expr {([lindex [column::tile_origin 3] 1] + [lindex [column::tile_origin 4] 1] \
  + $column::tile_height) / 2.0}]
set middle $::middle
set strip_bottom [expr {$column::tile_top + $::env(MACRO_ROWS_HALO_Y)}]
set strip_top $column::core_top
set ::column_grouped [dict create]

proc column_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc column_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Collect the logic that drives the data pins of some registers and nothing else
# The walk stops at registers, macros and ports, and goes back at most depth gates. A gate
# that also drives other logic stays out, so that a region never pulls in shared logic.
proc column_fanin {registers depth} {
  set inside [dict create]
  foreach inst $registers {
    dict set inside $inst 1
  }
  set cone {}
  set front $registers
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          if {[dict exists $inside $driver] || [[$driver getMaster] isBlock] || [column_is_register $driver]} {
            continue
          }
          set exclusive 1
          foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![dict exists $inside [$sink getInst]]} {
              set exclusive 0
              break
            }
          }
          if {$exclusive && [llength [$net getBTerms]] == 0} {
            dict set inside $driver 1
            lappend cone $driver
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
  return $cone
}

# Make an inclusive region of one or more boxes and put the cells in its group
# A cell already in a region stays there.
proc column_add_region {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set region_area 0.0
  set spans {}
  foreach box $boxes {
    lassign $box x_left y_bottom x_right y_top

    # Snap each box inwards to whole sites and rows, which the legalizer needs
    set margin $column::margin
    set x_left [expr {$margin + [column::snap_up [expr {$x_left - $margin}] $column::site_width]}]
    set x_right [expr {$margin + [column::snap_down [expr {$x_right - $margin}] $column::site_width]}]
    set y_bottom [expr {$margin + [column::snap_up [expr {$y_bottom - $margin}] $column::row_height]}]
    set y_top [expr {$margin + [column::snap_down [expr {$y_top - $margin}] $column::row_height]}]
    odb::dbBox_create $region [ord::microns_to_dbu $x_left] [ord::microns_to_dbu $y_bottom] \
      [ord::microns_to_dbu $x_right] [ord::microns_to_dbu $y_top]
    set region_area [expr {$region_area + ($x_right - $x_left) * ($y_top - $y_bottom)}]
    lappend spans [format "x %.1f to %.1f, y %.1f to %.1f um" $x_left $x_right $y_bottom $y_top]
  }

  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst $insts {
    if {[dict exists $::column_grouped $inst]} {
      continue
    }
    dict set ::column_grouped $inst $name
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  utl::info FLW 970 [format "Column regions: %s holds %d cells at %.0f%% in %s." \
    $name $count [expr {100.0 * $area / $region_area}] [join $spans " and "]]
  return $group
}

# Give the height of a box of some width that holds cells at a given density
proc column_height {insts width density} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [expr {$area / $density / $width}]
}

# Pull a point the given share of the way to the middle of the column
proc column_pull {y share} {
  return [expr {$y + ($::middle - $y) * $share}]
}

# Make a region of the given width and density around a height
proc column_add_stack {name x_left width y_centre members density} {
  set height [column_height $members $width $density]
  column_add_region $name [list [list $x_left [expr {$y_centre - $height / 2.0}] \
    [expr {$x_left + $width}] [expr {$y_centre + $height / 2.0}]]] $members
}

# Gather the feeders and the arbiters in the middle of the band
# A feeder's request and its grant from every arbiter close a loop within one cycle, so the
# nine feeders and the eight arbiters sit together. Their registered SRAM controls then run
# to the banks, north and south, in a cycle of their own. The crossbar reset goes with
# them, halfway to every crossbar register. The region is kept sparse, because every
# crossbar wire that crosses the middle of the column runs through it.
set request_registers [column_instances \
  {^(u_feeder0|g_weight\\?\[\d\\?\]\.u_feeder|g_bank\\?\[\d\\?\]\.u_arbiter)\.}]
lappend request_registers {*}[column_instances {^unit_reset\\?\[([2-9]|1[0-9])\\?\]}]
set members [concat $request_registers [column_fanin $request_registers 12]]
set request_left [expr {$band_left + $lane_width + 2.0}]
set request_width [expr {$band_width - 2 * $lane_width - 4.0}]
column_add_stack requests $request_left $request_width $middle $members $request_density

# Pull the broadcast head from u_tile0's north pins towards the middle
# The head is the stream register of the activation stream, so it is pulled like the
# others, in the band's middle lane above the requests. Only the head registers and the
# gates right before them are held, and the activation select finds its place between the
# bank read registers and the head.
set head_registers [column_instances {^(u_broadcast_head\.|unit_reset\\?\[20\\?\])}]
foreach inst [column_instances {^u_crossbar\.granted_read\\?\[(\d+)\\?\]}] {
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  if {$index % 9 == 0} {
    lappend head_registers $inst
  }
}
set members [concat $head_registers [column_fanin $head_registers 1]]
column_add_stack broadcast_head $request_left $request_width [column_pull $column::tile_top $pull] \
  $members $density

# Pull each tile's stream registers from its feed pins towards the middle
# A bank's data reaches a tile in three register hops: SRAM to bank read register, through
# the select to the stream register, and on to the tile's input register. Bank and tile can
# sit at opposite ends of the column, so the stream registers of each tile and the read
# registers of each bank are pulled halfway towards the middle. The outer hops then span
# at most a quarter of the column and the select hop half of it. Only the registers are
# held, in a lane along each side of the band, with each stream's select registers beside
# its stream registers, and the selects find their place between.
for {set tile 0} {$tile < 8} {incr tile} {
  set members {}
  foreach inst [column_instances {^u_crossbar\.(feed_(data|valid|last)|granted_read)\\?\[(\d+)\\?\]}] {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    set name [$inst getName]
    if {[string match *feed_data* $name] ? $index / 256 == $tile :
        [string match *granted_read* $name] ? $index % 9 == $tile + 1 : $index == $tile} {
      lappend members $inst
    }
  }
  if {[llength $members] != 266} {
    utl::error FLW 972 "Column regions: [llength $members] stream registers for u_tile$tile, not 266."
  }
  lassign [column::tile_origin $tile] x y
  column_add_stack stream_$tile $band_left $lane_width \
    [column_pull [expr {$y + $column::tile_height / 2.0}] $pull] $members $density
}

# Pull each bank's read registers from its SRAMs towards the middle
for {set bank 0} {$bank < 8} {incr bank} {
  set members {}
  foreach inst [column_instances {^u_crossbar\.(bank_read|granted_address)\\?\[(\d+)\\?\]}] {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    if {[string match *bank_read* [$inst getName]] ? $index / 256 == $bank : $index / 9 == $bank} {
      lappend members $inst
    }
  }
  if {[llength $members] != 265} {
    utl::error FLW 973 "Column regions: [llength $members] read registers for bank $bank, not 265."
  }
  set y [column_pull [expr {[column::sram_y $bank] + $column::sram_height / 2.0}] $pull]
  column_add_stack bank_read_$bank [expr {$band_right - $lane_width}] $lane_width $y $members $density
}

# Hold the fill write data in the middle of the gap between the SRAM columns
# From there each bit reaches its eight value SRAMs straight along the gap, and its eight
# index SRAMs over the index column.
set write_registers [column_instances {^u_fill_decoder\.bank_write_data\\?\[}]
if {[llength $write_registers] != 256} {
  utl::error FLW 974 "Column regions: [llength $write_registers] fill write registers, not 256."
}
set members [concat $write_registers [column_fanin $write_registers 2]]
set gap_left [expr {$column::index_x + $column::sram_width + $halo_x}]
set gap_right [expr {$column::value_x - $halo_x}]
column_add_stack bank_write $gap_left [expr {$gap_right - $gap_left}] $middle $members $density

# Keep the fill FIFO and the decoder in the north strip above the band
# The decoder's registers for the arbiters and the feeders are left out, so that the placer
# shares the way to the middle between their inputs and their outputs.
set members [column_instances {^(u_fill_fifo|u_fill_framer|u_fill_decoder)\.}]
set members [lsearch -all -inline -not -regexp [lmap inst $members {$inst getName}] \
  {^u_fill_decoder\.(bank_write_(valid|bank|row)|descriptor_|run_)}]
set members [lmap name $members {$block findInst $name}]
lappend members {*}[column_instances {^unit_reset\\?\[[01]\\?\]}]
lappend members {*}[column_fanin $members 4]
column_add_region fill [list [list [expr {$column::band_x + 6.0}] $strip_bottom \
  [expr {$column::value_x + $column::sram_width}] $strip_top]] $members
