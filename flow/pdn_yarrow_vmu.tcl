# Top power grid: VDD_AO rails in the spine, VDD_VX to the slices, M8 and M9 for the bumps

source flow/common.tcl

read_db $build_dir/2_1_floorplan.odb

# supply nets
# The slices' VDD goes to the switched rail and every other cell is always
# on. The first rule that matches a pin wins, so the slice rule comes first.
add_global_connection -net $vx_net -inst_pattern {^u_slice[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net $ao_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $ao_net -ground $ground_net -secondary_power $vx_net

proc strap {grid layer settings nets} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset] -nets $nets
}

# spine grid
define_pdn_grid -name spine -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid spine -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap spine M5 $m5_strap [list $ao_net $ground_net]
strap spine M6 $m6_strap [list $ao_net $ground_net]
strap spine M7 $m7_strap [list $ao_net $ground_net]
strap spine M8 $m8_strap [list $ao_net $vx_net $ground_net]
strap spine M9 $m9_strap [list $ao_net $vx_net $ground_net]
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# slices
# The slice grid ends in M6 pins. M7 straps of VDD_VX and VSS over each
# slice take them up to M8, and are the only top metal on the slice's M7
# tracks besides signal wires, so they are no denser than the drop needs.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells [lindex $block_masters 0] \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo] -grid_over_boundary
strap slices M7 $m7_strap [list $vx_net $ground_net]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# staging SRAMs
# Each SRAM takes its supply on thin M4 stripes across its width, so the
# straps over it stand closer than the spine's, up to M7, to shorten the
# path from every stripe up to M8. With the spine's M7 alone, an SRAM
# that no VDD_AO strap of the spine crossed drew its supply through one
# M6 strap at its edge.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
strap srams M5 $sram_m5_strap [list $ao_net $ground_net]
strap srams M6 $sram_m6_strap [list $ao_net $ground_net]
strap srams M7 $sram_m7_strap [list $ao_net $ground_net]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

foreach net [list $ao_net $vx_net $ground_net] {
  check_power_grid -net $net
}

# bump map
# Bumps stand on a 50 um grid centred on the crossing of the spine's arms.
# Those over the spine carry VDD_AO or VSS and those over a slice VDD_VX or
# VSS, in a checkerboard. A bump's pad feeds every M9 strap of its net that
# lies under it, so each bump gives points spread along those straps over
# the pad's length. Sign-off takes these places as the supplies' sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arm_left 1e9
set arm_right -1e9
set arm_bottom 1e9
set arm_top -1e9
foreach cell [get_cells -filter "ref_name == [lindex $block_masters 0]" *] {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  set arm_left [expr {min($arm_left, [$box xMax] / double($dbu))}]
  set arm_right [expr {max($arm_right, [$box xMin] / double($dbu))}]
  set arm_bottom [expr {min($arm_bottom, [$box yMax] / double($dbu))}]
  set arm_top [expr {max($arm_top, [$box yMin] / double($dbu))}]
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set center_x [expr {($arm_left + $arm_right) / 2}]
set center_y [expr {($arm_bottom + $arm_top) / 2}]

proc strap_centres {block net_name layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $centres
}

set straps {}
foreach net [list $ao_net $vx_net $ground_net] {
  dict set straps $net [strap_centres $block $net M9]
}

set reach_x [expr {int(floor($center_x / $bump_pitch))}]
set reach_y [expr {int(floor($center_y / $bump_pitch))}]
for {set i [expr {-$reach_x}]} {$i <= $reach_x} {incr i} {
  for {set j [expr {-$reach_y}]} {$j <= $reach_y} {incr j} {
    set x [expr {$center_x + $i * $bump_pitch}]
    set y [expr {$center_y + $j * $bump_pitch}]
    if {$x < 0 || $x > $die_width || $y < 0 || $y > $die_height} {
      continue
    }
    set spine [expr {($x >= $arm_left && $x <= $arm_right) || ($y >= $arm_bottom && $y <= $arm_top)}]
    if {($i + $j) % 2} {
      set net $ground_net
    } elseif {$spine} {
      set net $ao_net
    } else {
      set net $vx_net
    }
    set half [expr {$bump_pad / 2.0}]
    set reach [expr {$half - [dict get $m9_strap width] / 2.0}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $reach || $y - $half < $low || $y + $half > $high} {
        continue
      }
      for {set k 0} {$k < $bump_pad_points} {incr k} {
        set point_y [expr {$y - $half + $bump_pad * ($k + 0.5) / $bump_pad_points}]
        puts [format "bump: %s M9 %.3f %.3f" $net $strap_x $point_y]
      }
      incr fed
    }
    if {$fed == 0} {
      puts [format "bump: none for %s at %.3f %.3f" $net $x $y]
    }
  }
}

write_db $build_dir/2_2_pdn.odb
