source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)

read_layout_lefs
read_def $::env(LAYOUT_RESULTS)/$stage.def

# supply straps hidden, so cells, macros and pins show
set hidden {}
foreach layer {M8 M9 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1600
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/mdd_$stage.png
puts "picture: $::env(PNR_DIR)/mdd_$stage.png"
