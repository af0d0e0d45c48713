# Yarrow-VMU top, 1.2 GHz grade, mode vx_off: VDD_VX off, slices clamped and their clocks stopped

set here [file dirname [info script]]
set clk_period 833
set lite_clk_divided 1
source $here/yarrow_vmu_clocks.sdc

# test controls
# test_mode is tied low outside test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low outside scan.
set_case_analysis 0 [get_ports scan_en]

# slice clocks
# The sequencer stops the slice clocks at their root gates before the rail
# drops, so no slice register launches or captures in this mode.
set_case_analysis 0 [get_pins u_clock_root.g_slice_gate*.u_gate.u_icg/ENA]

# clamps
# The sequencer closes every clamp before the rail drops, so each slice output
# and each lane and command input reaches the always-on logic as 0.
set_case_analysis 0 [get_pins g_slice*.u_clamp.g_bit*.u_and/B]
# The lanes sit on VDD_VX too, so their inputs are clamped the same way.
set_case_analysis 0 [get_pins g_lane_clamp*.u_clamp.g_bit*.u_and/B]
# The command port comes from the cluster on VDD_VX and is clamped the same way.
set_case_analysis 0 [get_pins u_cmd_clamp.g_bit*.u_and/B]

source $here/yarrow_vmu_ports.sdc
source $here/yarrow_vmu_1200_async.sdc

# scan ports
# Outside test the chip ties scan_in and leaves scan_out unread. They keep
# the shift mode's share of the period, 30%, so that they stay timed.
set scan_budget 250
source $here/yarrow_vmu_scan.sdc

set sram_cells fakeregfile_128x64
source $here/vmu_derates.sdc
