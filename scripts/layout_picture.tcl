# Layout picture

# Read the layout
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef_file [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef_file
}
foreach lef_file [split [string trim $::env(PICTURE_LEFS)]] {
  if {$lef_file ne ""} {
    read_lef $lef_file
  }
}
read_def $::env(PICTURE_DEF)

# Draw the cells and the top signal layer alone
# M7 carries the crossbar trunks. The lower layers cover the whole die at this scale and
# hide the floorplan.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "layout_picture.tcl: wrote $::env(PICTURE_PNG)"
