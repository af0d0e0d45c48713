# Yarrow-VMU slice, 1.2 GHz grade: the layout flow's constraints for every stage

set here [file dirname [info script]]
set clk_period 833
source $here/vmu_slice_clocks.sdc

set top_drivers 1
set boundary_delay 416.5
source $here/vmu_slice_ports.sdc

# test controls
# test_mode and scan_en stay free here, so that the flow repairs hold on the
# shift paths too. They come from the top like any other boundary input.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $boundary_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Each scan output leaves through an AND gate on test_mode, so that it is 0
# outside test. test_mode is static in every mode, and sign-off holds it by
# case analysis, so the flow leaves that gate's enable path untimed.
set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]

set sram_cells fakeram_256x64
source $here/vmu_derates.sdc
