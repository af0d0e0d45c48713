# Slice partition settings, by stage

# views
set macro_masters {fakeram_256x64}
set block_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*}

# floorplan
# The core holds the synthesized cells, their growth by the scan swap and
# the four banks at 54% utilization, as a square unless the bank row needs
# more width. Placement, the clock tree and hold repair add about 8% of
# cell area after the outline is fixed (7,575 um2 placed and 8,181 um2
# routed at commit 9e09dff), so the outline allows 9% for them and the
# routed slice lands near 54%.
set core_utilization 0.54
set core_growth 0.09
set core_margin 1.08
set site_name asap7sc7p5t
set bank_column 15.0
set macro_halo {1.08 1.08}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
# Every port is on the bottom edge, which faces the spine's horizontal arm
# in the top-left copy. The other copies are mirrored by the top.
set pin_edge bottom
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 2

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# grid
set power_net VDD
set ground_net VSS
set supply_top_layer M6
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.5}

# scan
# Chains are to stay under about 1,000 flops, which we hold at 1,050.
set scan_chains [package_value SLICE_CHAINS]
set scan_max_length 1050
set scan_port_first 0
set scan_port_in scan_in
set scan_port_out scan_out
set scan_exclude {}
set scan_no_chain_end {*.stage1}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_out_gate_cell AND2x2_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
# Names in the database keep the netlist's escapes, as in g_bit\[3\].
set clamp_cell_names {clamp\.g_bit\\?\[[0-9]+\\?\]\.u_and$}
set setup_margin 0

# clock tree
# The clock pin slew limit is 60 ps at typical, and the tree is held to
# 50 ps at SS, which is the slower corner.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_leaf_slew 50
set clock_ndr half
set macro_clock_pins {clk}
set macro_clock_buffer BUFx8_ASAP7_75t_R
# The banks hang on the nearest leaf, which clocks them later than the
# registers and gives the arbiter's paths into the address pins that time.
set macro_clock_aim nearest

# hold
# Hold inside the slice reads a few ps worse in flat timing than alone, so
# the slice keeps 10 ps in hand at every corner.
set hold_margin 10
set hold_buffer_percent 20

# routing
set routing_adjustment 0.25

# fill
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# constants from the clock tree on
set flow_constants {}
