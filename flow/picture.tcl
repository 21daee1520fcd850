# ----------------------------------------------------------------------
# picture.tcl
# Image of a placed or routed level
# ----------------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set platform  $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $::env(BUILD_DIR)/$block/abstract/$block.lef
}
read_def $build_dir/$::env(STAGE).def

# Cells, macros, pins and power straps, without signal wires, rails and tracks
set hidden {
  Nets/Signal Nets/Clock Tracks/Pref Tracks/Non\ Pref
  Layers/M1 Layers/M2 Layers/V1 Layers/V2 Instances/Physical/*
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

file mkdir $build_dir/pictures
save_image {*}$options -width $picture_width_px $build_dir/pictures/$::env(STAGE).png

# A close view where the whole die is too large for cells to show
if {$picture_zoom_um ne ""} {
  save_image {*}$options -area $picture_zoom_um -width $picture_width_px \
    $build_dir/pictures/$::env(STAGE)_zoom.png
}
