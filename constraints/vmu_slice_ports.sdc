# Yarrow-VMU slice: boundary budgets, counted from the mean clock arrival

# drivers and loads
# The top drives each slice input from a boundary register, and each slice
# output drives a clamp about 30 um away in the spine.
if {$top_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# boundary
# Both sides of the boundary are registered, and each side gets half the period.
set boundary_inputs [get_ports {srst flush mt_req_* st_req_valid st_req_we st_req_addr st_req_wdata st_req_be st_req_src scan_in}]
set boundary_outputs [all_outputs]
set_input_delay {*}$outside -max $boundary_delay $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max $boundary_delay $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs
