# Floorplan and scan target checks

set check_name check_floorplan
source [file join [file dirname [info script]] check_common.tcl]

proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

# Read the libraries and the layout
check input {
  if {$level ni {zeb_tile zeb_column}} {
    error "DESIGN_NAME must be zeb_tile or zeb_column, not '$level'"
  }
  set layout [setting CHECK_DEF]
  set lefs [concat [setting TECH_LEF] [setting SC_LEF] \
    [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]]
  foreach file [concat $lefs [list $layout]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  say "reading [llength $lefs] LEF files and $layout"
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach file $lefs {
      read_lef $file
    }
    read_def $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "the layout holds no design $level"
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  verdict 1 "$level, die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um,\
    [llength [$block getInsts]] instances"
}
if {$failed > 0} {
  finish
}

# Targets of each level
# The utilization band holds at placement, 4 points either side of the target, or 6% of the
# cell area. That covers the buffers and sizing that placement adds to a netlist counted with
# its scan flops, so a figure outside the band means the outline no longer fits the netlist.
if {$level eq "zeb_tile"} {
  set target_utilization 68.0
  set top_layer M6
} else {
  set target_utilization 62.0
  set top_layer M7
}
set utilization_band [list [expr {$target_utilization - 4.0}] [expr {$target_utilization + 4.0}]]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Expand a list of {name width} into bit names
proc bits {ports} {
  set names {}
  foreach {name width} $ports {
    if {$width == 0} {
      lappend names $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    }
  }
  return $names
}

proc port {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  return $term
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Boxes of a port as {layer xMin yMin xMax yMax}
proc port_boxes {term} {
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "port [$term getName] has no pin shape"
  }
  return $boxes
}

# Edges of the die that a port touches
proc port_edges {term} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach box [port_boxes $term] {
    lassign $box layer x0 y0 x1 y1
    if {$y1 >= [$die yMax]} { lappend edges north }
    if {$y0 <= [$die yMin]} { lappend edges south }
    if {$x1 >= [$die xMax]} { lappend edges east }
    if {$x0 <= [$die xMin]} { lappend edges west }
  }
  return [lsort -unique $edges]
}

proc signal_ports {} {
  set terms {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend terms $term
    }
  }
  return $terms
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc is_scan_flop {inst} {
  return [string match SDF* [master_name $inst]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Utilization over the core
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set excluded 0.0
  if {$level eq "zeb_column"} {
    # Leave out the keep-out where it lies inside the core
    set width [expr {min([$die xMax], [$core xMax]) - max([$die xMax] - round(30.0 * $dbu), [$core xMin])}]
    set height [expr {min([$die yMin] + round(40.0 * $dbu), [$core yMax]) - max([$die yMin], [$core yMin])}]
    set excluded [expr {max(0, $width) * max(0, $height) / double($dbu) / $dbu}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $excluded)}]
  lassign $utilization_band low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] [format \
    "%.1f%% (target %.0f%%, band %.0f%% to %.0f%%), cells %.1f um2, macros %.1f um2, core %.1f um2 less %.1f um2" \
    $utilization $target_utilization $low $high $cell_area $macro_area $core_area $excluded]
}

# Signal wires and power shapes, collected once for the layer, strip and keep-out checks
set wire_nets 0
set wire_high {}
set wire_inside {}
set power_high {}
set power_inside {}
set inside_box {}
set inside_layers {}
if {$level eq "zeb_tile"} {
  if {[catch {setting TILE_EAST_STRIP} strip_width]} {
    set strip_width ""
  } else {
    set inside_box [list [expr {[$die xMax] - round($strip_width * $dbu)}] [$die yMin] [$die xMax] [$die yMax]]
    set inside_layers {M6}
  }
} else {
  set inside_box [list [expr {[$die xMax] - round(30.0 * $dbu)}] [$die yMin] [$die xMax] \
    [expr {[$die yMin] + round(40.0 * $dbu)}]]
  set inside_layers {M1 M2 M3 M4 M5 M6 M7}
}

proc point_inside {x y} {
  lassign $::inside_box x0 y0 x1 y1
  return [expr {[llength $::inside_box] == 4 && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

say "reading the routing"
set wire_error ""
if {[catch {
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wire_nets
    $decoder begin $wire
    set layer ""
    set x 0
    set y 0
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend wire_high "[$net getName] on [$layer getName]"
        }
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$layer ne "" && [$layer getName] in $inside_layers && [point_inside $x $y]} {
          lappend wire_inside "[$net getName] on [$layer getName] at ([um $x], [um $y])"
        }
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {[$top getRoutingLevel] > $top_level} {
          lappend wire_high "[$net getName] via to [$top getName]"
        }
        if {([$top getName] in $inside_layers || [$bottom getName] in $inside_layers) && [point_inside $x $y]} {
          lappend wire_inside "[$net getName] via [$bottom getName]-[$top getName] at ([um $x], [um $y])"
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        foreach layer $layers {
          set name [$layer getName]
          if {$level eq "zeb_tile" && [$layer getRoutingLevel] > $top_level} {
            lappend power_high "[$net getName] on $name"
          }
          if {$name in $inside_layers && [llength $inside_box] == 4 && [overlaps $box {*}$inside_box]} {
            lappend power_inside "[$net getName] on $name at ([um [$box xMin]], [um [$box yMin]])"
          }
        }
      }
    }
  }
} message]} {
  set wire_error $message
}

# Routing layers
check layers {
  if {$wire_error ne ""} {
    error "cannot read the routing: $wire_error"
  }
  set setting_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
  if {$setting_layer eq "NULL"} {
    error "MAX_ROUTING_LAYER names no layer"
  }
  set pins_high {}
  foreach term [signal_ports] {
    foreach box [port_boxes $term] {
      if {[[$tech findLayer [lindex $box 0]] getRoutingLevel] > $top_level} {
        lappend pins_high "[$term getName] on [lindex $box 0]"
      }
    }
  }
  set problems {}
  if {[$setting_layer getRoutingLevel] > $top_level} {
    lappend problems "MAX_ROUTING_LAYER is [$setting_layer getName]"
  }
  if {[llength $pins_high] > 0} {
    lappend problems "[llength $pins_high] pin shapes above $top_layer ([first_names $pins_high])"
  }
  if {[llength $wire_high] > 0} {
    lappend problems "[llength $wire_high] wire shapes above $top_layer ([first_names $wire_high])"
  }
  if {[llength $power_high] > 0} {
    lappend problems "[llength [lsort -unique $power_high]] power shapes above $top_layer\
      ([first_names [lsort -unique $power_high]])"
  }
  verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "MAX_ROUTING_LAYER [$setting_layer getName], signal pins and $wire_nets routed nets at or below $top_layer"}]
}

if {$level eq "zeb_tile"} {
  set north_ports [bits {bc_in_valid 0 bc_in_tag 8 bc_in_data 256 drain_out_valid 0 drain_out_data 128
    drain_out_credit 0 credit_out 7 done_out 6 scan_in 8}]
  set south_ports [bits {bc_out_valid 0 bc_out_tag 8 bc_out_data 256 drain_in_valid 0 drain_in_data 128
    drain_in_credit 0 credit_in 7 done_in 6 scan_out 8}]
  set east_ports [bits {feed_valid 0 feed_tag 0 feed_data 256 feed_credit 0 clk_core 0 rst_core_n 0
    scan_en 0 tile_index 3}]

  # North and south pins on one track
  check pins_aligned {
    set problems {}
    foreach north $north_ports south $south_ports {
      set north_boxes [port_boxes [port $north]]
      set south_boxes [port_boxes [port $south]]
      if {"north" ni [port_edges [port $north]]} {
        lappend problems "$north off the north edge"
        continue
      }
      if {"south" ni [port_edges [port $south]]} {
        lappend problems "$south off the south edge"
        continue
      }
      lassign [lindex $north_boxes 0] north_layer north_x0 north_y0 north_x1
      lassign [lindex $south_boxes 0] south_layer south_x0 south_y0 south_x1
      set x [expr {($north_x0 + $north_x1) / 2}]
      if {$north_layer ne $south_layer || $north_x0 != $south_x0 || $north_x1 != $south_x1} {
        lappend problems "$north at [um $x] on $north_layer, $south at\
          [um [expr {($south_x0 + $south_x1) / 2}]] on $south_layer"
        continue
      }
      set grid [$block findTrackGrid [$tech findLayer $north_layer]]
      if {$grid eq "NULL" || [lsearch -exact -integer [$grid getGridX] $x] < 0} {
        lappend problems "$north and $south at [um $x] off the $north_layer tracks"
      }
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
      "[llength $problems] of [llength $north_ports] pairs: [first_names $problems]" : \
      "[llength $north_ports] pairs, each on one track of its layer at the north and south edges"}]
  }

  # East pins
  check pins_east {
    set problems {}
    foreach name $east_ports {
      set edges [port_edges [port $name]]
      if {$edges ne "east"} {
        lappend problems "$name on [expr {[llength $edges] ? [join $edges /] : {no}}] edge"
      }
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
      "[llength $problems] of [llength $east_ports]: [first_names $problems]" : \
      "[llength $east_ports] pins on the east edge"}]
  }

  # Every port from the interface
  check ports {
    set known [lsort [concat $north_ports $south_ports $east_ports]]
    set extra {}
    foreach term [signal_ports] {
      if {[lsearch -sorted -exact $known [$term getName]] < 0} {
        lappend extra [$term getName]
      }
    }
    set count [llength [signal_ports]]
    set text "$count signal ports, [llength $known] in the interface"
    if {[llength $extra] > 0} {
      append text ", [llength $extra] unknown ([first_names $extra])"
    }
    verdict [expr {[llength $extra] == 0 && $count == [llength $known]}] $text
  }

  # Power pins on M6
  check power_pins {
    set problems {}
    set shapes 0
    foreach name {VDD VSS} {
      foreach box [port_boxes [port $name]] {
        incr shapes
        if {[lindex $box 0] ne "M6"} {
          lappend problems "$name on [lindex $box 0]"
        }
      }
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
      "[llength $problems] of $shapes shapes off M6: [first_names $problems]" : \
      "$shapes VDD and VSS shapes, all on M6"}]
  }

  # M6 kept out of the east strip
  check east_strip {
    if {$wire_error ne ""} {
      error "cannot read the routing: $wire_error"
    }
    set strip_width [setting TILE_EAST_STRIP]
    set strip_start [expr {[$die xMax] - round($strip_width * $dbu)}]
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= $strip_start &&
          [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    set pins_inside {}
    foreach term [$block getBTerms] {
      foreach box [port_boxes $term] {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq "M6" && $x1 > $strip_start} {
          lappend pins_inside [$term getName]
        }
      }
    }
    set problems {}
    if {!$covered} {
      lappend problems "no M6 blockage over the last $strip_width um at full height"
    }
    foreach {count what} [list [llength $pins_inside] "M6 pin shapes" [llength $power_inside] \
        "M6 power shapes" [llength $wire_inside] "M6 signal shapes"] {
      if {$count > 0} {
        lappend problems "$count $what in the strip"
      }
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
      "M6 blockage over the east $strip_width um, no M6 pin, power or signal shape inside"}]
  }
} else {
  set column_ports [bits {clk_core 0 clk_fabric 0 rst_core_n 0 rst_fabric_n 0 fill_valid 0 fill_data 256
    fill_ready 0 result_valid 0 result_data 128 result_ready 0 scan_en 0 scan_in 9 scan_out 9}]
  set tile_names {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

  # Keep-out at the south-east corner
  check keepout {
    if {$wire_error ne ""} {
      error "cannot read the routing: $wire_error"
    }
    lassign $inside_box x0 y0 x1 y1
    set placement 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        set placement 1
      }
    }
    set routing {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        lappend routing [[$box getTechLayer] getName]
      }
    }
    set cells {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        lappend cells [$inst getName]
      }
    }
    set problems {}
    if {!$placement} {
      lappend problems "no placement blockage"
    }
    set missing {}
    foreach layer $inside_layers {
      if {$layer ni $routing} {
        lappend missing $layer
      }
    }
    if {[llength $missing] > 0} {
      lappend problems "no routing blockage on [join $missing {, }]"
    }
    if {[llength $cells] > 0} {
      lappend problems "[llength $cells] instances inside ([first_names $cells])"
    }
    if {[llength $wire_inside] + [llength $power_inside] > 0} {
      lappend problems "[expr {[llength $wire_inside] + [llength $power_inside]}] wire shapes inside\
        ([first_names [concat $wire_inside $power_inside]])"
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
      "30 x 40 um at ([um $x0], [um $y0]), placement and M1 to M7 blockages, no instance or wire inside"}]
  }

  # Ports on the north edge
  check ports_north {
    set problems {}
    foreach name $column_ports {
      set edges [port_edges [port $name]]
      if {$edges ne "north"} {
        lappend problems "$name on [expr {[llength $edges] ? [join $edges /] : {no}}] edge"
      }
    }
    set count [llength [signal_ports]]
    set text "[llength $problems] of [llength $column_ports] ports off the north edge"
    if {[llength $problems] > 0} {
      append text " ([first_names $problems])"
    }
    if {$count != [llength $column_ports]} {
      append text ", $count signal ports in the layout"
    }
    verdict [expr {[llength $problems] == 0 && $count == [llength $column_ports]}] $text
  }

  # SRAM columns on the east edge, pins facing west
  check srams {
    set banks [dict create]
    foreach inst [$block getInsts] {
      if {[master_name $inst] eq "fakeram_256x128" &&
          [regexp {^u_bank_(index|value)([0-7])[./\\]} [$inst getName] -> kind bank]} {
        dict set banks $kind$bank $inst
      }
    }
    if {[dict size $banks] != 16} {
      error "found [dict size $banks] of 16 SRAMs in u_bank_index0..7 and u_bank_value0..7"
    }
    set problems {}
    foreach kind {index value} {
      set x($kind) {}
      set east($kind) {}
      for {set bank 0} {$bank < 8} {incr bank} {
        set box [[dict get $banks $kind$bank] getBBox]
        lappend x($kind) [$box xMin]
        lappend east($kind) [$box xMax]
      }
      if {[llength [lsort -unique $x($kind)]] != 1} {
        lappend problems "$kind SRAMs not in one column"
      }
    }
    set value_gap [um [expr {[$die xMax] - [lindex $east(value) 0]}]]
    set column_gap [um [expr {[lindex $x(value) 0] - [lindex $east(index) 0]}]]
    set sram_width [um [expr {[lindex $east(value) 0] - [lindex $x(value) 0]}]]
    if {$value_gap > 5.0} {
      lappend problems "value column [format %.2f $value_gap] um from the east edge"
    }
    if {$column_gap < 0 || $column_gap > $sram_width} {
      lappend problems "index column [format %.2f $column_gap] um west of the value column"
    }
    set keepout_top [lindex $inside_box 3]
    set orientations {}
    set rows {}
    dict for {key inst} $banks {
      set box [$inst getBBox]
      regexp {([0-7])$} $key -> bank
      if {[$box yMin] < $keepout_top} {
        lappend problems "$key below the keep-out top"
      }
      if {[[[dict get $banks index$bank] getBBox] yMin] != [[[dict get $banks value$bank] getBBox] yMin]} {
        lappend problems "bank pair $bank not in one row"
      }
      lappend orientations [$inst getOrient]
      lappend rows [$box yMin]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box xMin] - [$box xMin] > round(1.0 * $dbu)} {
          lappend problems "$key pins face away from the west ([$inst getOrient])"
          break
        }
      }
    }
    set problems [lsort -unique $problems]
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [first_names $problems] : \
      [format "16 SRAMs in two columns, value column %.2f um from the east edge, gap %.2f um,\
      lowest row at %.2f um, pins on the west edge (%s)" $value_gap $column_gap \
      [um [tcl::mathfunc::min {*}$rows]] \
      [join [lsort -unique $orientations] /]]}]
  }

  # Tile stack on the west edge
  check tiles {
    set problems {}
    set orientations {}
    set channels {}
    set pitches {}
    foreach name $tile_names {
      set inst [instance $name]
      if {[master_name $inst] ne "zeb_tile"} {
        error "$name is a [master_name $inst]"
      }
      lappend orientations [$inst getOrient]
      set box [$inst getBBox]
      if {[um [expr {[$box xMin] - [$die xMin]}]] > 5.0} {
        lappend problems "$name [um [expr {[$box xMin] - [$die xMin]}]] um from the west edge"
      }
      if {[info exists above]} {
        if {[$box xMin] != [$above xMin]} {
          lappend problems "$name not under the tile above"
        }
        lappend channels [um [expr {[$above yMin] - [$box yMax]}]]
        lappend pitches [um [expr {[$above yMin] - [$box yMin]}]]
      }
      set above $box
    }
    unset above
    if {[llength [lsort -unique $orientations]] != 1} {
      lappend problems "orientations [join $orientations /]"
    }
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    if {$narrowest < 0} {
      lappend problems "tiles overlap"
    }
    if {$widest > 8.0} {
      lappend problems [format "channel of %.3f um" $widest]
    }
    if {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] > 0.001} {
      lappend problems "pitch varies from [tcl::mathfunc::min {*}$pitches] to [tcl::mathfunc::max {*}$pitches] um"
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [first_names $problems] : \
      [format "u_tile0 to u_tile7 north to south in %s, pitch %.3f um, channels %.3f to %.3f um" \
      [lindex $orientations 0] [lindex $pitches 0] $narrowest $widest]}]
  }
}

# Clock of a flop, traced back through buffers, inverters and clock gates to a port
array set clock_of_net {}
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists ::clock_of_net($key)]} {
    return $::clock_of_net($key)
  }
  set ::clock_of_net($key) ""
  set root ""
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set root [$term getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_name $inst]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[is_repeater $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::clock_of_net($key) $root
  return $root
}

proc flop_clock {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

# Source of a flop's data input through buffers and inverters, as {port NAME}, {flop INST} or {}
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [list port [$term getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[regexp {^(SDF|DFF)} [master_name $driver]]} {
      return [list flop $driver]
    }
    if {![is_repeater [master_name $driver]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# A synchronizer's first stage, by the register name of the RTL or by a data input that comes
# from another clock's flop or from an asynchronous port
proc first_stage {inst} {
  if {[regexp {[./]stage(_n)?(\\?\[[0-9]+\\?\])?($|\$)} [$inst getName]]} {
    return 1
  }
  lassign [data_source $inst] kind source
  if {$kind eq "port"} {
    return [expr {$source in $::asynchronous_ports}]
  }
  if {$kind eq "flop"} {
    return [expr {[flop_clock $source] ne [flop_clock $inst]}]
  }
  return 0
}

# Either stage of a reset synchronizer
# These flops may stay out of the chains, so that shifting never disturbs a reset.
proc reset_stage {inst} {
  lassign [data_source $inst] kind source
  if {$kind eq "flop"} {
    lassign [data_source $source] kind source
  }
  return [expr {$kind eq "port" && $source in $::asynchronous_ports}]
}

# Next scan elements after a net, through buffers and inverters
# Each result is {flop INST}, {block INST PIN} or {port NAME}.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  array set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[is_repeater [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Trace the chains
if {$level eq "zeb_tile"} {
  set chain_count 8
  set asynchronous_ports {}
} else {
  set chain_count 9
  set asynchronous_ports {rst_core_n rst_fabric_n}
}
set chains {}
set chain_problems {}
array set on_chain {}
say "tracing $chain_count scan chains"
set trace_error ""
if {[catch {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set blocks {}
    set end ""
    if {[catch {port "scan_in\[$chain\]"} start]} {
      lappend chain_problems "no port scan_in\[$chain\]"
      lappend chains [list $chain {} {} ""]
      continue
    }
    set net [$start getNet]
    while {$net ne "NULL" && $net ne ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend chain_problems "chain $chain [expr {[llength $loads] ? "forks" : "breaks"}] after\
          [llength $flops] flops at net [$net getName]"
        break
      }
      lassign [lindex $loads 0] kind item pin
      if {$kind eq "port"} {
        set end $item
        break
      } elseif {$kind eq "block"} {
        lappend blocks "[$item getName]/$pin"
        set output [$item findITerm [string map {scan_in scan_out} $pin]]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      } else {
        if {[info exists on_chain([$item getName])]} {
          lappend chain_problems "chain $chain reaches [$item getName] a second time"
          break
        }
        set on_chain([$item getName]) $chain
        lappend flops $item
        set output [$item findITerm QN]
        if {$output eq "NULL"} {
          set output [$item findITerm Q]
        }
        set net [$output getNet]
      }
    }
    if {$end eq ""} {
      lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    } elseif {$end ne "scan_out\[$chain\]"} {
      lappend chain_problems "chain $chain ends at $end"
    }
    lappend chains [list $chain $flops $blocks $end]
  }
} message]} {
  set trace_error $message
}

# Chains from scan_in to scan_out with every scan flop
check scan_chains {
  if {$trace_error ne ""} {
    error "cannot trace the chains: $trace_error"
  }
  set problems $chain_problems
  set scan_flops 0
  set off_chain {}
  set plain_flops {}
  set reset_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
      if {![info exists on_chain([$inst getName])]} {
        lappend off_chain [$inst getName]
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} [master_name $inst]]} {
      if {[reset_stage $inst]} {
        incr reset_flops
      } else {
        lappend plain_flops [$inst getName]
      }
    }
  }
  if {[llength $off_chain] > 0} {
    lappend problems "[llength $off_chain] scan flops on no chain ([first_names $off_chain])"
  }
  if {[llength $plain_flops] > 0} {
    lappend problems "[llength $plain_flops] flops without scan ([first_names $plain_flops])"
  }
  set lengths {}
  foreach entry $chains {
    lassign $entry chain flops blocks end
    lappend lengths [llength $flops]
    if {$level eq "zeb_column"} {
      set expected [expr {$chain < 8 ? [lmap name $tile_names {string cat $name "/scan_in\[$chain\]"}] : {}}]
      if {$blocks ne $expected} {
        lappend problems "chain $chain passes [expr {[llength $blocks] ? [join $blocks { }] : {no tile}}]"
      }
      set clock [expr {$chain < 8 ? "clk_core" : "clk_fabric"}]
      set strangers {}
      foreach inst $flops {
        if {[flop_clock $inst] ne $clock} {
          lappend strangers "[$inst getName] on [expr {[flop_clock $inst] eq {} ? {no clock} : [flop_clock $inst]}]"
        }
      }
      if {[llength $strangers] > 0} {
        lappend problems "chain $chain holds [llength $strangers] flops not on $clock ([first_names $strangers])"
      }
    }
  }
  set text "$chain_count chains from scan_in to scan_out, $scan_flops scan flops each on one chain,\
    [join $lengths /] flops"
  if {$level eq "zeb_column"} {
    append text " in the column, tiles in order on chains 0 to 7, clocks as planned,\
      $reset_flops reset synchronizer flops outside the chains"
  }
  verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [first_names $problems] : $text}]
}

# Chain balance
if {$level eq "zeb_tile"} {
  check scan_balance {
    if {$trace_error ne ""} {
      error "cannot trace the chains: $trace_error"
    }
    set lengths [lmap entry $chains {llength [lindex $entry 1]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    verdict [expr {$longest > 0 && $spread <= 10.0}] [format \
      "chains of %d to %d flops, the shortest %.1f%% below the longest (limit 10%%)" $shortest $longest $spread]
  }
}

# Chain ends
check scan_ends {
  if {$trace_error ne ""} {
    error "cannot trace the chains: $trace_error"
  }
  set problems {}
  set ends {}
  foreach entry $chains {
    lassign $entry chain flops blocks end
    if {[llength $flops] == 0} {
      if {[llength $blocks] == 0} {
        lappend problems "chain $chain has no flop"
      }
      continue
    }
    set last [lindex $flops end]
    lappend ends [$last getName]
    if {[first_stage $last]} {
      lappend problems "chain $chain ends on [$last getName]"
    }
  }
  verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [first_names $problems] : \
    "[llength $ends] chains end on flops that are no synchronizer's first stage"}]
}

finish
