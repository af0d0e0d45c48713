# Yarrow-VMU slice, 1.2 GHz grade, mode func

set here [file dirname [info script]]
set clk_period 833
source $here/vmu_slice_clocks.sdc

# test controls
# test_mode is low outside test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan.
set_case_analysis 0 [get_ports scan_en]

set top_drivers 1
set boundary_delay 416.5
source $here/vmu_slice_ports.sdc

set sram_cells fakeram_256x64
source $here/vmu_derates.sdc
