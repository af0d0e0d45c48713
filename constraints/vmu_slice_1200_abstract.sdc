# Yarrow-VMU slice, 1.2 GHz grade: constraints for writing its timing views

# The views carry no driving cell, since the top's timing adds its own
# drivers, and no derate, since the top's derates apply to the slice's arcs.
set here [file dirname [info script]]
set clk_period 833
source $here/vmu_slice_clocks.sdc

set top_drivers 0
set boundary_delay 416.5
source $here/vmu_slice_ports.sdc

set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $boundary_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
