# Yarrow-VMU top: functional port budgets, counted from the mean clock arrival

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lanes and vector command
set lane_inputs [get_ports -filter "direction == input" {lane* cmd_*}]
set lane_outputs [get_ports -filter "direction == output" {lane* cmd_*}]
set_input_delay {*}$outside -max 350 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 350 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# 500 MHz phase
set_input_delay {*}$outside -max 350 [get_ports lite_phase]
set_input_delay {*}$outside -min 0 [get_ports lite_phase]

# AXI4 slave
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 500 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# AXI4-Lite register port
# csr_rst_n is a reset and is bounded with the other asynchronous inputs.
if {$lite_clk_divided} {
  set register_side [at_mean_arrival lite_clk]
} else {
  set register_side $outside
}
set csr_inputs [get_ports -filter "direction == input" {csr_aw* csr_w* csr_bready csr_ar* csr_rready}]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$register_side -max 900 $csr_inputs
set_input_delay {*}$register_side -min 0 $csr_inputs
set_output_delay {*}$register_side -max 900 $csr_outputs
set_output_delay {*}$register_side -min 0 $csr_outputs
