# Top floorplan: four slices around a cross-shaped spine, staging SRAMs, pins

source flow/common.tcl

read_verilog $build_dir/synth.v
link_design $level

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc tracks_per_um {tech layers} {
  set sum 0.0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set sum [expr {$sum + [$tech getDbUnitsPerMicron] / double([$layer getPitch])}]
  }
  return $sum
}

proc sorted_names {cells} {
  set names {}
  foreach cell $cells {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# signal counts
set north_pins {}
foreach pattern $north_ports {
  set north_pins [concat $north_pins [get_ports $pattern]]
}
set south_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact $north_pins $port] < 0} {
    lappend south_pins $port
  }
}
set slices [sorted_names [get_cells -filter "ref_name == vmu_slice" *]]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_signals 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr slice_signals
  }
}
set north_count [llength $north_pins]
set south_count [llength $south_pins]

# arm widths
# The vertical arm must hold the north pins on the M5 and M7 tracks of its
# ends at the pin spacing, and carry the north and south signals on the usable share of its
# vertical tracks. The horizontal arm carries the signals of the two slices
# of one side toward the centre on its horizontal tracks.
set edge_density [tracks_per_um $tech $edge_pin_layers]
set vertical_density [expr {[tracks_per_um $tech $arm_vertical_layers] * $arm_usable_share}]
set horizontal_density [expr {[tracks_per_um $tech $arm_horizontal_layers] * $arm_usable_share}]
set arm_for_pins [expr {max($north_count, $south_count) * $pin_spacing_tracks * $pin_slot_reserve / $edge_density + 2 * $pin_end_clearance}]
set arm_for_routes [expr {($north_count + $south_count) / $vertical_density}]
set vertical_arm [snap_up [expr {max($arm_for_pins, $arm_for_routes)}] 0.054]
set horizontal_arm [snap_up [expr {2 * $slice_signals / $horizontal_density}] 0.27]

puts [format "floorplan: %d north pins, %d south pins, %d signals a slice" $north_count $south_count $slice_signals]
puts [format "floorplan: vertical arm %.3f um (pins %.1f, routes %.1f), horizontal arm %.3f um" \
  $vertical_arm $arm_for_pins $arm_for_routes $horizontal_arm]
if {[info exists fixed_arms]} {
  lassign $fixed_arms vertical_arm horizontal_arm
  puts [format "floorplan: arms kept at %.3f and %.3f um" $vertical_arm $horizontal_arm]
}

# outline
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set die_width [expr {2 * $slice_width + $vertical_arm}]
set die_height [expr {2 * $slice_height + $horizontal_arm}]
set arm_left $slice_width
set arm_right [expr {$slice_width + $vertical_arm}]
set arm_bottom $slice_height
set arm_top [expr {$slice_height + $horizontal_arm}]

puts [format "floorplan: %s die %.3f x %.3f um" $level $die_width $die_height]

# The rows stop one row short of the north and south edges, because the
# cells of an edge row draw their gate cut and rails past their boundary,
# and the grid's vias on the outer rail would cross the edge.
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_row_margin $die_width [expr {$die_height - $edge_row_margin}]]
source $platform/openRoad/make_tracks.tcl

# slices
# The top-left slice is placed as laid out, with its pins on the bottom
# edge. The others are mirrored so that every pin edge faces the
# horizontal arm.
set slice_places [list \
  [list 0 $arm_top R0] \
  [list $arm_right $arm_top MY] \
  [list 0 0 MX] \
  [list $arm_right 0 R180]]

# A copy mirrored about the vertical axis has its M5 pins half a track off
# the top's tracks, so it moves toward the arm by that much.
set pin_grid [$block findTrackGrid [$tech findLayer $slice_pin_layer]]
set track_x [lrange [$pin_grid getGridX] 0 1]
set track_origin [expr {[lindex $track_x 0] / double($dbu)}]
set track_pitch [expr {([lindex $track_x 1] - [lindex $track_x 0]) / double($dbu)}]

foreach name $slices place $slice_places {
  lassign $place x y orientation
  if {$orientation in {MY R180}} {
    set off_track [expr {fmod($x + $slice_width - 2 * $track_origin, $track_pitch)}]
    set x [expr {round(($x - $off_track) * $dbu) / double($dbu)}]
  }
  # The slices reach the die's edges, past the core, where place_macro
  # won't put them.
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# staging SRAMs
# The two stand upright at the south end of the vertical arm, each against
# one side, with their pin edges facing the DMA logic between them.
set srams [sorted_names [get_cells -filter "ref_name == [lindex $macro_masters 0]" *]]
set side left
foreach name $srams {
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  set y [snap_up $sram_south_offset 0.27]
  if {$side eq "left"} {
    set x [expr {$arm_left + $slice_halo}]
    set orientation MY
  } else {
    set x [expr {$arm_right - $slice_halo - $width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
  set side right
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# pins
# North and south pins stay within the span of the vertical arm, clear of
# its ends, since a wire to a pin at the very end touches the slice's
# obstruction beside it.
set span [format "%.3f-%.3f" [expr {$arm_left + $pin_end_clearance}] [expr {$arm_right - $pin_end_clearance}]]
set_io_pin_constraint -region top:$span -pin_names $north_pins
set_io_pin_constraint -region bottom:$span -pin_names $south_pins

# The spine's M5 supply straps run out to the north and south edges, and
# a pin beside a strap's end breaks its end-of-line rules, so the pins
# stay clear of each strap pair by a margin.
set strap_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set exclusions {}
for {set x [dict get $m5_strap offset]} {$x < $arm_right} {set x [expr {$x + [dict get $m5_strap pitch]}]} {
  set low [expr {$x - $strap_pin_clearance}]
  set high [expr {$x + $strap_pair + $strap_pin_clearance}]
  if {$high < $arm_left} {
    continue
  }
  foreach edge {top bottom} {
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
}
set_pin_length -hor_length $pin_depth -ver_length $pin_depth
# A grade that keeps another grade's pins places each where its file says.
if {[info exists pin_file]} {
  source $pin_file
  puts "floorplan: $level pins from $pin_file"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $edge_pin_layers \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$exclusions
}

# edge strips
# The router reached a few pins at their outer end, where the via's
# enclosure on the layer below crossed the edge. A thin blockage along each
# arm's end, on every layer up to M6 but the pins' own, keeps vias inside.
set strip [expr {round($edge_strip * $dbu)}]
set low_x [expr {round($arm_left * $dbu)}]
set high_x [expr {round($arm_right * $dbu)}]
set low_y [expr {round($arm_bottom * $dbu)}]
set high_y [expr {round($arm_top * $dbu)}]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set edge_strips [list \
  [list $edge_pin_layers $low_x 0 $high_x $strip] \
  [list $edge_pin_layers $low_x [expr {$die_y - $strip}] $high_x $die_y] \
  [list $pin_layer_horizontal 0 $low_y $strip $high_y] \
  [list $pin_layer_horizontal [expr {$die_x - $strip}] $low_y $die_x $high_y]]
foreach edge $edge_strips {
  lassign $edge pin_layers x1 y1 x2 y2
  foreach name $edge_strip_layers {
    if {[lsearch -exact $pin_layers $name] < 0} {
      odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    }
  }
}

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
