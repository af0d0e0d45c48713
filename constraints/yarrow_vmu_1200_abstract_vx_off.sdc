# Yarrow-VMU top, 1.2 GHz grade, timing views with VDD_VX off

# As the func views, with the holds of mode vx_off, so that no arc runs
# through a slice or from a lane or command input.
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
# drops.
set_case_analysis 0 [get_pins u_clock_root.g_slice_gate*.u_gate.u_icg/ENA]

# clamps
# The sequencer closes every clamp before the rail drops, so each slice
# output reaches the always-on logic as 0.
set_case_analysis 0 [get_pins g_slice*.u_clamp.g_bit*.u_and/B]
# The lanes sit on VDD_VX too, so their inputs are clamped the same way.
set_case_analysis 0 [get_pins g_lane_clamp*.u_clamp.g_bit*.u_and/B]
# The command port comes from the cluster on VDD_VX and is clamped the same way.
set_case_analysis 0 [get_pins u_cmd_clamp.g_bit*.u_and/B]
