# Cell mix and channel checks

set check_name check_cells
source [file join [file dirname [info script]] check_common.tcl]

# Read the libraries and the layout
check input {
  if {$level ni {zeb_tile zeb_column}} {
    error "DESIGN_NAME must be zeb_tile or zeb_column, not '$level'"
  }
  set layout [setting CHECK_DEF]
  set libraries [setting LIB_FILES]
  set lefs [concat [setting TECH_LEF] [setting SC_LEF] \
    [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]]
  foreach file [concat $libraries $lefs [list $layout]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  say "reading [llength $libraries] Liberty files, [llength $lefs] LEF files and $layout"
  foreach file $libraries {
    read_liberty $file
  }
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
  set dbu [$block getDbUnitsPerMicron]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "the layout has no routed net"
  }
  verdict 1 "$level, [llength [$block getInsts]] instances, $routed routed nets"
}
if {$failed > 0} {
  finish
}

# Count the logic cells by their Liberty views
# Fill, decap, tap and end cap cells carry no logic and are left out of both counts, and so
# are the hardened tiles and SRAMs.
check liberty {
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set unknown {}
  array set view {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
        [string match ENDCAP* [$master getType]]} {
      continue
    }
    set name [$master getName]
    if {![info exists view($name)]} {
      set lib_cell [get_lib_cells -quiet */$name]
      if {[llength $lib_cell] == 0} {
        set view($name) {}
      } else {
        set lib_cell [lindex $lib_cell 0]
        set library [get_name [get_property $lib_cell library]]
        set view($name) [list [get_property $lib_cell area] [string match *SLVT* $library]]
      }
    }
    if {$view($name) eq {}} {
      lappend unknown [$inst getName]
      continue
    }
    lassign $view($name) area slvt
    incr cells
    incr slvt_cells $slvt
    set cell_area [expr {$cell_area + $area}]

    # Hold buffers by the repair step's names
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }

  verdict [expr {[llength $unknown] == 0 && $cells > 0}] [expr {[llength $unknown] ? \
    "[llength $unknown] cells have no Liberty view ([first_names $unknown])" : \
    [format "%d logic cells, %.1f um2 in Liberty area" $cells $cell_area]}]
}

# SLVT share
check slvt_share {
  set share [expr {100.0 * $slvt_cells / $cells}]
  verdict [expr {$share <= 32.0}] [format "%.1f%% of cells (%d of %d), limit 32%%" $share $slvt_cells $cells]
}

# Hold buffer area
check hold_area {
  set share [expr {100.0 * $hold_area / $cell_area}]
  verdict [expr {$share < 7.0}] [format \
    "%.2f%% of cell area (%d cells named hold<n> by the repair step, %.1f of %.1f um2), limit 7%%" \
    $share $hold_cells $hold_area $cell_area]
}

# Channels between the tiles
if {$level eq "zeb_column"} {
  check channels {
    set channels {}
    for {set index 0} {$index < 7} {incr index} {
      set upper [$block findInst u_tile$index]
      set lower [$block findInst u_tile[expr {$index + 1}]]
      if {$upper eq "NULL" || $lower eq "NULL"} {
        error "no instance u_tile$index or u_tile[expr {$index + 1}]"
      }
      lappend channels [expr {double([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
    }
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    verdict [expr {$widest <= 8.0 && $narrowest >= 0.0}] [format \
      "7 channels of %.3f to %.3f um between u_tile0 and u_tile7, limit 8 um" $narrowest $widest]
  }
} else {
  say "channels: a column figure, not measured on $level"
}

finish
