# Yarrow-VMU top, 1.2 GHz grade: the layout flow's constraints for every stage

set here [file dirname [info script]]
set clk_period 833
set lite_clk_divided 1
source $here/yarrow_vmu_clocks.sdc
source $here/yarrow_vmu_ports.sdc
source $here/yarrow_vmu_1200_async.sdc

# flow margins
# Flat timing across both levels takes its port reference from a slice
# register, so an output path gets about 52 ps less there than here, and
# an input's hold about 5 ps less. The ready outputs, which the registered
# reset gates, and the AXI4 outputs get 55 ps more output delay in the flow.
set_output_delay {*}$outside -max [expr {350 + 55}] [get_ports {cmd_ready lane*_req_ready lane*_vst_ready}]
set_output_delay {*}$outside -max [expr {500 + 55}] $axi_outputs

# The DMA engine's branch is clocked about 35 ps late, so its AXI4 inputs
# need about 100 ps of hold delay in a window of about 90 ps up to their
# setup limit. The flow's extraction reads about 2.5 ps more on these ends
# than sign-off's, and the grade aims at 20 ps of setup slack, so
# axi_rready, which selects the load enables of every bit of the engine's
# output buffer, and the write data and strobes, which end at the beat
# register, get 20 ps more input delay. Flat timing gives axi_rready and
# axi_arvalid up to 4 ps less hold than sign-off, so the flow repairs
# their hold with 8 ps of margin.
set_input_delay {*}$outside -max [expr {500 + 20}] [get_ports {axi_rready axi_wdata* axi_wstrb*}]
set_input_delay {*}$outside -min -8 [get_ports {axi_rready axi_arvalid}]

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
