# Top level settings of the 1.2 GHz grade: the shared settings, and what
# differs from them. The outline, pins, the slices' and SRAMs' places and
# the grid are those of the shared settings, and so of Release 1.2.

source flow/settings/yarrow_vmu.tcl

# placement
# test_mode is held at 0 from placement on, not only from the clock tree
# on: left free, its paths through the reset bypass to the outputs, which
# no sign-off mode has, set the worst slack at placement (-295 ps in the
# grade's first run) and drew repair's SLVT cells.
set place_constants {test_mode 0}
# Port buffers and the kept clamp, reset bypass and clamp enable cells are
# SLVT, since every port path runs through them and repair may not resize
# them.
set port_buffer BUFx4_ASAP7_75t_SL
set kept_cell_vt SL

# clock tree
# Every port budget counts from the registers' mean clock arrival, late,
# and each port path is captured at an early arrival with no common clock
# path, so the derates take about a tenth of the latency from every port
# path. The top's tree is delayed to meet the slices' registers, so the
# slices' branches set the latency: three BUFx12f over each branch's
# 150 um in place of five BUFx8 take about 100 ps off it.
set block_delay_buffer BUFx12f_ASAP7_75t_R
set block_chain_buffers 3
# The AXI4 inputs into the DMA engine's output buffer (axi_rready to its
# load enables) missed by 11.0 ps at SS with the engine's branch at the
# registers' mean (g1200_route_14), while its outputs to axi_rdata had
# 65 ps. One buffer ahead of the engine's gate moves its branch about
# 35 ps later. The address inputs no longer meet the gate's enable, and
# the free-clock ready and payload registers stay at the mean.
set gate_clock_delays {{u_clock_root.u_dma_gate.u_icg 1}}
# Routed and extracted, the slices' registers came out 16 ps earlier than
# the blocks' estimate here, and the top's registers 19 ps after them
# (g1200_route_29), which flat timing charges to every port of the top.
# The top's registers aim 18 ps before the estimate.
set block_arrival_offset -18

# routed ECO
# With the branch later, the AXI4 inputs into the DMA engine need about
# 100 ps of hold delay and leave a window of about 90 ps up to their setup
# limit. Hold repair's whole buffers overshot it on some bits (six BUFx2
# on axi_wdata[86], setup -0.4 ps at SS with +30.1 ps of hold at FF), so
# the ECO takes a hold buffer off each path under 10 ps of setup where
# every path through it keeps its delay and 5 ps more of hold.
set hold_trim_setup 10
set hold_trim_hold 5
# A hold buffer right behind axi_rready delayed all of its select tree by
# 44 ps at SS for the hold of its shortest branches (g1200_route_28), and
# the AXI4 valids into the engine's address and length registers had the
# same. Such buffers take a fast cell, and the short branches get their own
# hold buffers where they have 20 ps of setup slack, so that a buffer of
# about 10 ps leaves them 10 ps. With 10 ps the address registers lost
# their setup (g1200_route_35), and with 30 ps axi_rready's short branches
# found no place (g1200_route_34).
set hold_root_ports {axi_rready axi_awvalid axi_arvalid axi_wvalid}
set hold_root_cell BUFx6f_ASAP7_75t_SL
set hold_leaf_cell BUFx2_ASAP7_75t_SL
set hold_leaf_setup 20

# final
# Repair on the global routes can rebuild the sum of a full adder from
# faster cells for the sum's only load while the adder's carry stays in
# use, which leaves the sum output open (one in g1200_route_21 and one in
# g1200_route_28, on other instances).
set unloaded_outputs_more {
  {FAx1_ASAP7_75t_* SN "sum of a full adder that repair rebuilt from other cells; its carry is in use"}
}
