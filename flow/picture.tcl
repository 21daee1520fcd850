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

# ----------------------------------------------------------------------
# Partition cells
# ----------------------------------------------------------------------

# A partition is only its abstract in the top's layout. Its placed cells
# are copied from its own routed DEF into every instance, for the picture
# alone, so that the top shows them inside the outline. Fill, decaps and
# taps are left out, and so are the partition's wires.
array set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

proc placed_cells {def_file} {
  global def_orients
  set db [ord::get_db]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set first [string first "\nCOMPONENTS " $text]
  set last  [string first "\nEND COMPONENTS" $text]

  set cells {}
  foreach item [split [string range $text $first $last] ";"] {
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
            $item - name master_name x y orient]} {
      continue
    }
    if {![info exists masters($master_name)]} {
      set masters($master_name) [$db findMaster $master_name]
    }
    set master $masters($master_name)
    if {$master eq "NULL" || [$master getType] ne "CORE"} {
      continue
    }
    lappend cells $name $master $x $y $def_orients($orient)
  }
  return $cells
}

set top_block [ord::get_db_block]
foreach block $block_masters {
  set def_file $::env(BUILD_DIR)/$block/6_final.def
  if {![file exists $def_file]} {
    puts "picture: no routed DEF of $block, its instances stay empty"
    continue
  }
  set cells [placed_cells $def_file]

  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] ne $block} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      puts "picture: [$inst getName] is not placed north, its cells are not drawn"
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    set prefix [$inst getName]
    foreach {name master x y orient} $cells {
      set copy [odb::dbInst_create $top_block $master $prefix/$name]
      $copy setOrient $orient
      $copy setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
      $copy setPlacementStatus PLACED
    }
  }
  puts "picture: [expr {[llength $cells] / 5}] cells of $block drawn in each instance"
}

# ----------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------

if {$block_masters eq ""} {
  # Cells, macros, pins and power straps, without signal wires, rails and tracks
  set hidden {
    Nets/Signal Nets/Clock Tracks/Pref Tracks/Non\ Pref
    Layers/M1 Layers/M2 Layers/V1 Layers/V2 Instances/Physical/*
  }
  set shown {}
  set width $picture_width_px
} else {
  # Cells and signal wires, with the partitions as outlines. The supply
  # grid would cover the whole die, and the abstracts' obstructions the
  # partitions' cells. Wires are drawn from M4 up, because the short
  # hookups on M2 and M3 would cover every cell at this scale. Cells are
  # far below a pixel here, so the detailed view is forced to draw them.
  set hidden {
    Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref
    Instances/Physical/* Misc/Instances/Blockages
    Layers/M1 Layers/V1 Layers/M2 Layers/V2 Layers/M3 Layers/V3
  }
  set shown {Misc/Detailed\ view}

  # README figures stay within 1000 px across and a few hundred kB
  set width [expr {min($picture_width_px, 1000)}]
}

set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
foreach control $shown {
  lappend options -display_option [list $control true]
}

file mkdir $build_dir/pictures
save_image {*}$options -width $width $build_dir/pictures/$::env(STAGE).png

# A close view where the whole die is too large for cells to show
if {$picture_zoom_um ne ""} {
  save_image {*}$options -area $picture_zoom_um -width $width \
    $build_dir/pictures/$::env(STAGE)_zoom.png
}
