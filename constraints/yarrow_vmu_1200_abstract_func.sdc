# Yarrow-VMU top, 1.2 GHz grade, timing views with both rails on

# The views carry no driving cell, which the model would add to every arc,
# and no derate, since the chip's own derates apply to the block's arcs. Port
# budgets are left out because the model takes its arcs from the ports alone.
set here [file dirname [info script]]
set clk_period 833
set lite_clk_divided 1
source $here/yarrow_vmu_clocks.sdc

# test controls
# test_mode is tied low outside test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low outside scan.
set_case_analysis 0 [get_ports scan_en]
