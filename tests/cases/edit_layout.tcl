# Layout faults for the target check tests

set edit $::env(EDIT)
puts "edit_layout: $edit on $::env(EDIT_INPUT)"
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) \
    [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
  read_lef $file
}
read_def $::env(EDIT_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_port {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  return $term
}

# Replace the shapes of a port with one box
proc reshape_port {name layer x0 y0 x1 y1} {
  set term [find_port $name]
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}

proc port_box {name} {
  return [[lindex [[find_port $name] getBPins] 0] getBBox]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

# Scan flops of a chain in order, through buffers and hardened tiles
proc chain_flops {chain} {
  set flops {}
  set net [[find_port "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set pending [list $net]
    set next {}
    while {[llength $pending] > 0 && [llength $next] == 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          set next [$inst findITerm [string map {scan_in scan_out} $pin]]
          break
        } elseif {[string match SDF* $master] && $pin eq "SI"} {
          lappend flops $inst
          set next [$inst findITerm QN]
          break
        } elseif {[is_repeater $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net [$next getNet]
  }
  return $flops
}

# Move flops first to first + count - 1 of one chain in front of flop position of another
proc move_segment {from first count to position} {
  set source [chain_flops $from]
  set target [chain_flops $to]
  set head [lindex $source $first]
  set after [lindex $source [expr {$first + $count}]]
  set before [lindex $target $position]
  if {$after eq "" || $before eq ""} {
    error "chains $from and $to are too short"
  }
  set head_net [[$head findITerm SI] getNet]
  set after_net [[$after findITerm SI] getNet]
  set before_net [[$before findITerm SI] getNet]
  foreach {inst net} [list $after $head_net $head $before_net $before $after_net] {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
  }
  puts "edit_layout: moved $count flops from chain $from to chain $to"
}

switch $edit {
  none {
  }
  south_pin_shift {
    set box [port_box "bc_out_data\[5\]"]
    set pitch [[$tech findLayer M5] getPitch]
    reshape_port "bc_out_data\[5\]" M5 [expr {[$box xMin] + $pitch}] [$box yMin] \
      [expr {[$box xMax] + $pitch}] [$box yMax]
  }
  east_pin_north {
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    reshape_port "feed_data\[0\]" M5 [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]
  }
  extra_port {
    set net [odb::dbNet_create $block spare_in]
    set term [odb::dbBTerm_create $net spare_in]
    $term setIoType INPUT
    set box [port_box "feed_valid"]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer M4] [$box xMin] [expr {[$box yMin] + 144}] [$box xMax] \
      [expr {[$box yMax] + 144}]
    $pin setPlacementStatus PLACED
  }
  pin_on_m7 {
    set box [port_box "tile_index\[0\]"]
    set pin [lindex [[find_port "tile_index\[0\]"] getBPins] 0]
    odb::dbBox_create $pin [$tech findLayer M7] [expr {[$die xMax] - 100}] [$box yMin] [$die xMax] \
      [expr {[$box yMin] + 32}]
  }
  power_on_m5 {
    set box [port_box VDD]
    set pin [lindex [[find_port VDD] getBPins] 0]
    odb::dbBox_create $pin [$tech findLayer M5] [$box xMin] [$box yMin] [expr {[$box xMin] + 24}] [$box yMax]
  }
  no_east_strip {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  no_keepout_m3 {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M3" && [$box yMin] == [$die yMin]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  short_core {
    # Drop the northern fifth of the rows, which shrinks the core
    set limit [expr {[$die yMin] + 0.8 * [$die dy]}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] > $limit} {
        odb::dbRow_destroy $row
      }
    }
  }
  scan_break {
    set flop [lindex [chain_flops 3] 100]
    [$flop findITerm SI] disconnect
    puts "edit_layout: cut chain 3 at [$flop getName]"
  }
  scan_unbalanced {
    set count [expr {[llength [chain_flops 2]] * 3 / 10 / 2 * 2}]
    move_segment 2 10 $count 5 10
  }
  scan_sync_name_end {
    set flop [lindex [chain_flops 6] end]
    $flop rename "u_test_sync.stage_n"
  }
  missing_port {
    set term [find_port "scan_out\[4\]"]
    odb::dbBTerm_destroy $term
  }
  cell_in_keepout {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - [to_dbu 15.0]}] [expr {[$die yMin] + [to_dbu 20.25]}]
        $inst setPlacementStatus PLACED
        puts "edit_layout: moved [$inst getName] into the keep-out"
        break
      }
    }
  }
  sram_mirrored {
    set inst [find_inst u_bank_value3.u_macro]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
  sram_low {
    foreach name {u_bank_index7.u_macro u_bank_value7.u_macro} {
      set inst [find_inst $name]
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      $inst setLocation [$box xMin] [expr {[$box yMin] - [to_dbu 10.0]}]
    }
  }
  tile_raised {
    set inst [find_inst u_tile3]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + [to_dbu 1.0]}]
  }
  tile_lowered {
    set inst [find_inst u_tile6]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - [to_dbu 2.0]}]
  }
  port_east {
    set box [port_box "result_data\[0\]"]
    reshape_port "result_data\[0\]" M4 [expr {[$die xMax] - 100}] [expr {[$die yMax] / 2}] [$die xMax] \
      [expr {[$die yMax] / 2 + 24}]
  }
  tile_skipped {
    set from [[find_inst u_tile3] findITerm "scan_out\[2\]"]
    set pin [[find_inst u_tile5] findITerm "scan_in\[2\]"]
    $pin disconnect
    $pin connect [$from getNet]
  }
  fabric_flops_in_core_chain {
    move_segment 8 10 10 3 10
  }
  scan_sync_end {
    set last [lindex [chain_flops 8] end]
    set source [lindex [chain_flops 0] 0]
    set pin [$last findITerm D]
    $pin disconnect
    $pin connect [[$source findITerm QN] getNet]
    puts "edit_layout: [$last getName] now samples [$source getName]"
  }
  slvt_swap {
    # Swap LVT cells for their SLVT twins until 35% are SLVT
    set logic {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && ![$master isBlock]} {
        lappend logic $inst
        if {[string match *_SL [$master getName]]} {
          incr slvt
        }
      }
    }
    set wanted [expr {int(0.35 * [llength $logic])}]
    foreach inst $logic {
      if {$slvt >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {[regsub {_L$} $name {_SL} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr slvt
        }
      }
    }
    puts "edit_layout: $slvt of [llength $logic] cells SLVT"
  }
  hold_upsized {
    # Swap every hold buffer for the largest buffer
    set largest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {^hold[0-9]+$} [$inst getName]] && [$inst swapMaster $largest]} {
        incr count
      }
    }
    puts "edit_layout: swapped $count hold buffers"
  }
  default {
    error "unknown edit $edit"
  }
}

write_def $::env(EDIT_OUTPUT)
puts "edit_layout: wrote $::env(EDIT_OUTPUT)"
