# Top level settings, by stage

# views
set macro_masters {fakeregfile_128x64}
set block_masters {vmu_slice}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*}

# floorplan
# The arm widths follow from the pin and signal counts of the netlist, the
# track pitches of the layers and the share of tracks that through-routes
# may take. North ports are the lanes and the command; the rest are south.
set site_name asap7sc7p5t
set north_ports {lane* cmd_*}
set edge_pin_layers {M5 M7}
set arm_vertical_layers {M3 M5 M7}
set arm_horizontal_layers {M4 M6}
set arm_usable_share 0.5
# Both grades keep Release 1.2's outline: arms of 76.518 and 37.260 um.
# The slice's flush pin, which came later, would add a row to the
# horizontal arm by the count.
set fixed_arms {76.518 37.260}
set slice_halo 1.08
set slice_pin_layer M5
set sram_halo {1.08 1.08}
set sram_south_offset 20.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
# Every pin takes the layer, place and size that it has in Release 1.2,
# from a file written from that release's DEF (scripts/pin_file.py). The
# settings below placed them in the first place.
set pin_file flow/pins/yarrow_vmu.tcl
set pin_layer_horizontal M4
# A pin on every track left about 200 router violations at the north and
# south edges, where the escapes of neighbouring pins meet, so pins keep a
# free track between them.
set pin_spacing_tracks 2
# The pin placer leaves a few slots at the ends of a span unused, and the
# pins keep clear of the M5 strap ends, which takes about a tenth of the
# edge.
set pin_slot_reserve 1.14
set strap_pin_clearance 0.1
set pin_end_clearance 1.0
set pin_depth 0.216
set edge_strip 0.06
set edge_strip_layers {M3 M4 M5 M6}
set edge_row_margin 0.27


# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set max_plain_channel 12.0

# grid
set ao_net VDD_AO
set vx_net VDD_VX
set ground_net VSS
set supply_top_layer M9
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.5}
set m7_strap {width 0.544 spacing 0.224 pitch 10.8 offset 1.0}
# Over the staging SRAMs the M5, M6 and M7 straps stand closer, because each
# SRAM takes its supply on thin M4 stripes.
set sram_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set sram_m6_strap {width 0.288 spacing 0.096 pitch 2.16 offset 0.5}
set sram_m7_strap {width 0.544 spacing 0.224 pitch 5.4 offset 1.0}
# M8 and M9 carry only supplies, and M9 is thin, so their straps stand as
# close as the spacing rule lets three nets of straps just under the 2 um
# width limit stand.
set m8_strap {width 1.8 spacing 1.0 pitch 8.4 offset 2.0}
set m9_strap {width 1.8 spacing 1.0 pitch 8.4 offset 2.0}
set bump_pitch 50.0
# Each bump's pad is 16 um across, and it feeds every strap of its net
# under it along that length.
set bump_pad 16.0
set bump_pad_points 5

# scan
# Chains are to stay under about 1,000 flops, which we hold at 1,050.
set scan_chains [package_value TOP_CHAINS]
set scan_max_length 1050
set scan_port_first [expr {[package_value SLICES] * [package_value SLICE_CHAINS]}]
set scan_port_in scan_in
set scan_port_out scan_out
# The reset synchronizers take their pin as data and have no reset of
# their own, so they are kept out of the chains by name.
set scan_exclude {u_por_sync.stage* u_rst_sync.stage* u_csr_rst_sync.stage* u_por_lite_sync.stage*}
set scan_no_chain_end {*.stage1}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_out_gate_cell AND2x2_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R
# Names in the database keep the netlist's escapes, as in g_bit\[3\].
# The reset bypass gates of the synchronizers and the clamp enable are kept
# with the clamps. Timing repair had merged the bypass of two register-port
# synchronizers into the logic behind them, so that por_n reached register
# port flops past its synchronizer (run release_1_0).
set clamp_cell_names {(clamp\.g_bit\\?\[[0-9]+\\?\]\.u_and|_sync\.u_(bypass|hold|select)|\.u_clamp_enable)$}
set setup_margin 30


# spare cells
# Groups of 18 cells (the mix below and a tie cell of each kind) at the
# centres of clusters of each unit's registers. The kit has no mux, so
# AO22 and a spare inverter build one.
set spare_units {
  {xbar registers {^u_xbar\.} 20}
  {burst registers {^u_burst\.} 8}
  {dma registers {^u_dma\.} 4}
  {csr registers {^u_csr(_rst_sync)?\.} 2}
  {seq registers {^u_sequencer\.} 1}
}
set spare_mix {
  INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 2 DFFASRHQNx1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# clock tree
# The tree is balanced to the slices' insertion delay, which their timing
# views give. The clock pin slew limit is 60 ps at typical, and the tree is
# held to 50 ps at SS.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_leaf_slew 50
set clock_ndr half
set macro_clock_pins {wclk rclk}
set macro_clock_buffer BUFx8_ASAP7_75t_R
# The staging SRAMs are clocked at the registers' mean arrival, like the
# registers that feed them.
set macro_clock_aim 0
set macro_clock_reach 60
set macro_clock_buffer_delay 45
set macro_clock_wire_delay 0.8
set macro_clock_tries 8
# The blocks' clock gates stand 4 um off the centre in x and y, and each
# drives five buffers, the first beside it and the rest spread over the
# 150 um to its block's clock pin, so that no wire of the branch needs
# repair.
set block_clock_pin clk
set block_gate_offset 4.0
set block_root_buffer BUFx8_ASAP7_75t_R
set block_delay_buffer BUFx8_ASAP7_75t_R
set block_chain_buffers 5
set root_delay_buffer BUFx4_ASAP7_75t_R
set root_delay_step 25
set root_delay_limit 16

# constants from the clock tree on
set flow_constants {test_mode 0}

# hold
set hold_margin 5
set hold_buffer_percent 20

# decap
# Half of each free gap within 5 um of the crossbar's and the DMA engine's
# registers takes decap, widest cell first. The kit's Liberty has no decap,
# so its capacitance is counted as 0.62 fF for each step of strength, an
# INVx1's input.
set decap_units {{xbar registers {^u_xbar\.}} {dma registers {^u_dma\.}}}
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
set decap_reach 5.0
set decap_share 0.5
set decap_unit_cap 0.62

# routing
set routing_adjustment 0.25

# fill
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
