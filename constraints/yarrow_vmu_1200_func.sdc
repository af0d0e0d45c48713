# Yarrow-VMU top, 1.2 GHz grade, mode func: both rails on

set here [file dirname [info script]]
set clk_period 833
set lite_clk_divided 1
source $here/yarrow_vmu_clocks.sdc

# test controls
# test_mode is tied low outside test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low outside scan.
set_case_analysis 0 [get_ports scan_en]

source $here/yarrow_vmu_ports.sdc
source $here/yarrow_vmu_1200_async.sdc

# scan ports
# Outside test the chip ties scan_in and leaves scan_out unread. They keep
# the shift mode's share of the period, 30%, so that they stay timed.
set scan_budget 250
source $here/yarrow_vmu_scan.sdc

set sram_cells fakeregfile_128x64
source $here/vmu_derates.sdc
