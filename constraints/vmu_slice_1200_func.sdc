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

# srst leaves the sequencer's register and reaches the slice pins at most
# 302 ps after the registers' mean clock arrival in the grade's flat timing,
# against up to 406 ps on the request inputs, so it gets 330 ps.
set_input_delay {*}$outside -max 330 [get_ports srst]

set sram_cells fakeram_256x64
source $here/vmu_derates.sdc
