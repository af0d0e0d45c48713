# Yarrow-VMU top, 1.2 GHz grade: the layout flow's constraints for every stage

set here [file dirname [info script]]
set clk_period 833
set lite_clk_divided 1
source $here/yarrow_vmu_clocks.sdc
source $here/yarrow_vmu_ports.sdc
source $here/yarrow_vmu_1200_async.sdc

# flow margins
# Flat timing across both levels takes its port reference from a register
# near the mean clock arrival of all registers, the slices' among them, so
# an output path gets less time there than here. The ready outputs, which
# the registered reset gates, get 55 ps more output delay in the flow.
set_output_delay {*}$outside -max [expr {350 + 55}] [get_ports {cmd_ready lane*_req_ready lane*_vst_ready}]

# axi_rready selects the load enables of every bit of the DMA engine's
# output buffer and carries the hold delay that its shortest branch needs.
# The flow's extraction reads about 2.5 ps more on these ends than
# sign-off's, so the flow gets 20 ps more input delay on it. The AXI4
# outputs leave the registers that axi_rready loads, and they get 25 ps
# more, which with the top's registers aimed at the slices' (flow settings)
# brings their flat timing within a few ps of the top's own.
set_input_delay {*}$outside -max [expr {500 + 20}] [get_ports axi_rready]
set_output_delay {*}$outside -max [expr {500 + 25}] $axi_outputs

# The register port's outputs miss hold by up to 2 ps in flat timing in
# shift mode at FF, so the flow repairs them with 15 ps of margin.
set_output_delay {*}$register_side -min -15 $csr_outputs

# test controls and scan ports
# test_mode and scan_en stay free here, so that the flow repairs hold on the
# shift paths too. The scan budgets are the shift mode's 30% of the period.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 250 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Each scan output leaves through an AND gate on test_mode, so that it is 0
# outside test. test_mode is static in every mode, and sign-off holds it by
# case analysis, so the flow leaves that gate's enable path untimed.
set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]
set scan_budget 250
source $here/yarrow_vmu_scan.sdc

set sram_cells fakeregfile_128x64
source $here/vmu_derates.sdc
