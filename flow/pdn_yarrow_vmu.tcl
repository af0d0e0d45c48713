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
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
strap srams M5 $m5_strap [list $ao_net $ground_net]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

foreach net [list $ao_net $vx_net $ground_net] {
  check_power_grid -net $net
}

write_db $build_dir/2_2_pdn.odb
