# Column outline

source [file join [file dirname [info script]] geometry.tcl]

# Take the place-and-route tool's own settings
# The tool gives them in TOOL_SETTINGS_TCL, and the database keeps them for later stages.
if {![info exists ::env(TOOL_SETTINGS_TCL)]} {
  utl::error FLW 961 "TOOL_SETTINGS_TCL is not set; the tool include gives it, empty where the tool needs none."
}
if {$::env(TOOL_SETTINGS_TCL) ne ""} {
  source $::env(TOOL_SETTINGS_TCL)
}

# Sum the instance area, flops at their scan twins' size
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFF([HL])QNx} [$master getName] {SDF\1x} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core for the planned utilization, keep-out excluded
set core_height [expr {$column::core_top - $column::margin}]
set keepout_area [expr {($column::keepout_width - $column::margin) * ($column::keepout_height - $column::margin)}]
set core_width [expr {(($cell_area + $macro_area) / $column::utilization + $keepout_area) / $core_height}]
set fixed_width [expr {$column::tile_width + 2 * $column::sram_width + $column::sram_gap}]
if {$core_width < $fixed_width + $column::band_min} {
  puts "outline: feeder band held at $column::band_min um, utilization goes over target"
  set core_width [expr {$fixed_width + $column::band_min}]
}
set core_width [column::snap_up $core_width $column::site_width]
set die_width [expr {$core_width + 2 * $column::margin}]
column::fit_width $die_width

set die_area [list 0 0 $die_width $column::die_height]
set core_area [list $column::margin $column::margin [expr {$die_width - $column::margin}] $column::core_top]
set ::env(DIE_AREA) [join $die_area]
set ::env(CORE_AREA) [join $core_area]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $column::die_height $core_width $core_height]
puts [format "outline: tiles %.3f x %.3f um at %.3f um pitch, channel %.3f um" \
  $column::tile_width $column::tile_height $column::tile_pitch $column::channel]
puts [format "outline: feeder band %.3f um, SRAM rows at %.3f um pitch" $column::band_width $column::sram_pitch]
puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.1f%% without the keep-out" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]
