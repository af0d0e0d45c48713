# Yarrow-VMU slice, mode shift: scan shift at 100 MHz

set here [file dirname [info script]]
set clk_period 10000
source $here/vmu_slice_clocks.sdc

# test controls
# test_mode bypasses srst for the whole test.
set_case_analysis 1 [get_ports test_mode]
# The chains shift in every cycle of this mode.
set_case_analysis 1 [get_ports scan_en]

set top_drivers 1
set boundary_delay 5000
source $here/vmu_slice_ports.sdc

set sram_cells fakeram_256x64
source $here/vmu_derates.sdc
