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
# routed slice lands near 54%. Both grades now keep the outline of
# Release 1.2, so that the chip's floorplan does not change: a core of
# 121.338 x 121.500 um inside a 1.08 um margin, 15,272 um2 of die.
set core_utilization 0.54
set core_growth 0.09
set core_margin 1.08
set site_name asap7sc7p5t
set bank_column 15.0
set macro_halo {1.08 1.08}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set fixed_core {121.338 121.500}

# pins
# Every port is on the bottom edge, which faces the spine's horizontal arm
# in the top-left copy. The other copies are mirrored by the top.
set pin_edge bottom
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 2
# Every pin of Release 1.2 takes the layer, place and size that it had
# there, and flush, which came later, a free track beside them.
set pin_file {flow/pins/vmu_slice.tcl flow/pins/vmu_slice_flush.tcl}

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


# spare cells
# Groups of 18 cells (the mix below and a tie cell of each kind) at the
# centres of clusters of each unit's registers. The kit has no mux, so
# AO22 and a spare inverter build one. The queues are interleaved, so they
# share one set of clusters.
set spare_units [list \
  [list queue registers {^g_queue\\\[[0-7]\\\]\.} 8] \
  [list stream registers {^u_stream\.} 4] \
  [list arbiter registers {^u_arbiter\.} 1] \
  [list response registers {^u_response\.} 2] \
  [list bank macros {^g_bank\\\[[0-3]\\\]\.} 2]]
set spare_mix {
  INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 2 DFFASRHQNx1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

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
# The banks are clocked 25 ps after the registers' mean arrival. That
# gives the arbiter's paths into the address and data pins some time, and
# keeps the banks within the skew limit across the hierarchy, which counts
# their clock pins. The nearest leaf clocked them up to 63 ps late.
set macro_clock_aim 25
set macro_clock_reach 100
set macro_clock_buffer_delay 45
set macro_clock_wire_delay 0.8
set macro_clock_tries 16

# hold
# Hold inside the slice reads a few ps worse in flat timing than alone, so
# the slice keeps 10 ps in hand at every corner.
set hold_margin 10
set hold_buffer_percent 20

# decap
# Half of each free gap within 5 um of the stream's registers and the banks'
# pins takes decap, widest cell first. The kit's Liberty has no decap, so
# its capacitance is counted as 0.62 fF for each step of strength, an
# INVx1's input.
set decap_units [list [list stream registers {^u_stream\.}] [list bank macros {^g_bank\\\[[0-3]\\\]\.}]]
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
set decap_reach 5.0
set decap_share 0.5
set decap_unit_cap 0.62

# routing
set routing_adjustment 0.25

# fill
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# constants from the clock tree on
set flow_constants {}
