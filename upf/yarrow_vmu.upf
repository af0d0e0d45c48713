# Yarrow-VMU power intent: always-on top, slices on the switchable VDD_VX

# domains
# Instance names are those of the top netlist, in which the four slices stay
# as hardened blocks and everything else is flattened.
create_power_domain PD_AO -elements {.}
create_power_domain PD_VX -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# slice outputs
# ASAP7 has no isolation cells. The top's RTL already clamps every slice
# output with a kit AND gate (vmu_clamp instances g_slice[N].u_clamp, one
# g_bit[i].u_and per bit) on VDD_AO, enabled by the sequencer's clamp_pass,
# so the strategy names that gate and no cell is to be added.
set_isolation ISO_VX_OUT -domain PD_VX -applies_to outputs -clamp_value 0 -isolation_signal clamp_pass -isolation_sense low -location parent
use_interface_cell ISO_VX_OUT_AND -domain PD_VX -strategy ISO_VX_OUT -lib_cells {AND2x2_ASAP7_75t_R}

# supply ports and nets
create_supply_port VDD_AO
create_supply_port VDD_VX
create_supply_port VSS
create_supply_net VDD_AO
create_supply_net VDD_VX
create_supply_net VSS
connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_VX -ports VDD_VX
connect_supply_net VSS -ports VSS

# domain supplies
# The package regulator switches VDD_VX, so the block has no switch cell.
set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
set_domain_supply_net PD_VX -primary_power_net VDD_VX -primary_ground_net VSS
create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_VX -function {power VDD_VX} -function {ground VSS}

# lane and command inputs
# The lanes and the cluster's command logic sit on VDD_VX outside the block.
# Their inputs are clamped by the same AND gates in the top (vmu_clamp
# instances g_lane_clamp[N].u_clamp and u_cmd_clamp), on the receiving side.
set lane_inputs {cmd_valid cmd_store cmd_row cmd_count cmd_mask}
foreach lane {0 1 2 3} {
  foreach field {req_valid req_addr req_wdata req_be req_we req_tag vst_valid vst_data} {
    lappend lane_inputs lane${lane}_$field
  }
}
set_port_attributes -ports $lane_inputs -driver_supply SS_VX
set_isolation ISO_LANE_IN -domain PD_AO -elements $lane_inputs -applies_to inputs -clamp_value 0 -isolation_signal clamp_pass -isolation_sense low -location self -isolation_supply SS_AO
use_interface_cell ISO_LANE_IN_AND -domain PD_AO -strategy ISO_LANE_IN -lib_cells {AND2x2_ASAP7_75t_R}

# power states
add_port_state VDD_AO -state {ON 0.70}
add_port_state VDD_VX -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst PST_VMU -supplies {VDD_AO VDD_VX VSS}
add_pst_state BOTH_ON -pst PST_VMU -state {ON ON GND}
add_pst_state VX_OFF -pst PST_VMU -state {ON OFF GND}
