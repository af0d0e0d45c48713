# Slice floorplan: outline, bank SRAMs, pins, rows and taps

source flow/common.tcl

read_verilog $build_dir/synth.v
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area after the scan swap
# Each DFFHQN becomes its SDFH twin of the same size and Vt, so the outline
# counts the twin's area in place of the flop's.
set std_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# outline
set banks {}
foreach cell [get_cells -filter "ref_name == [lindex $macro_masters 0]" *] {
  lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]

set core_area [expr {($std_area + $scan_growth + $macro_area) * (1.0 + $core_growth) / $core_utilization}]
set bank_row_width [expr {4 * $bank_width + 3 * $bank_column}]
set core_width [expr {max(sqrt($core_area), $bank_row_width)}]
set core_height [expr {$core_area / $core_width}]

set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
# A grade that keeps another grade's outline gives its core size.
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
  puts [format "floorplan: %s fixed core, %.0f%% of it taken by the banks and the cells after the scan swap" $level \
    [expr {100.0 * ($std_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: %s standard cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $level $std_area $scan_growth $macro_area]
puts [format "floorplan: %s core %.3f x %.3f um at %.0f%%" $level $core_width $core_height \
  [expr {100 * $core_utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# bank SRAMs
# Two facing pairs stand upright along the top edge, away from the pins.
# In each pair the left bank is mirrored (MY) so that both pin edges face
# the bank column between them.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set bank_y [expr {$core_margin + floor(($core_height - $bank_height) / $row_height) * $row_height}]
set pair_width [expr {2 * $bank_width + $bank_column}]
set bank_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $bank_column}] \
  [expr {$core_right - $pair_width}] \
  [expr {$core_right - $bank_width}]]
set bank_orientation {MY R0 MY R0}

foreach name $banks x $bank_x orientation $bank_orientation {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $bank_y $orientation]
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# A grade that keeps another grade's pins places each where its file says.
if {[info exists pin_file]} {
  foreach file $pin_file {
    source $file
    puts "floorplan: $level pins from $file"
  }
} else {
  set_io_pin_constraint -region $pin_edge:* -pin_names [get_ports *]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
