# Yarrow-VMU top, mode shift: scan shift at 100 MHz with VDD_VX on

set here [file dirname [info script]]
set clk_period 10000
set lite_clk_divided 0
source $here/yarrow_vmu_clocks.sdc

# test controls
# test_mode opens every clock gate and clamp and bypasses the reset synchronizers for the whole test.
set_case_analysis 1 [get_ports test_mode]
# The chains shift in every cycle of this mode.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the resets inactive for the whole shift. With the
# synchronizers bypassed, a reset pin would otherwise reach the registers
# and the reset-gated ready outputs directly.
set_case_analysis 1 [get_ports {por_n rst_n csr_rst_n}]

source $here/yarrow_vmu_ports.sdc
source $here/yarrow_vmu_async.sdc

set scan_budget 3000
source $here/yarrow_vmu_scan.sdc

set sram_cells fakeregfile_128x64
source $here/vmu_derates.sdc
