g1200_route_17: the DMA engine's branch one buffer later, for axi_rready
=======================================================================

The settings of ``g1200_route_15`` with one buffer ahead of the DMA
engine's clock gate (``gate_clock_delays``), and without the hold margin
of ``g1200_route_16``. The slice was that of ``g1200_route_5``.

================================ =================== ===================
figure                           g1200_route_15      g1200_route_17
================================ =================== ===================
setup WNS / TNS, clock tree      -18.5 ps / -1.6 ns  -22.5 ps / -3.3 ns
setup WNS / TNS, routing         n/r                 -30.2 ps / -3.4 ns
setup WNS / TNS, final, flow     -8.8 ps / -76.8 ps  -5.1 ps / -7.2 ps
setup WNS, final, func and       -11.0 ps            -0.4 ps
vx_off SDC
hold WNS, final, SS / FF         +12.3 / +10.5 ps    +8.0 / +9.5 ps
cells, area                      66,114, 9,688.4 um2 67,392, 9,834.9 um2
Vt mix (R / L / SL)              42,223 / 10,148 /   43,694 / 7,992 /
                                 13,743              15,706
SLVT share                       20.8%               23.3%
================================ =================== ===================

``axi_rready`` into the output buffer no longer sets the slack. The worst
end in the sign-off modes is now ``axi_wdata[86]`` into the DMA engine's
beat register (``u_dma.pending_data[86]``, -0.4 ps at SS), a path of an
input buffer and six BUFx2 hold buffers. With the branch later, those
inputs need about 100 ps of hold delay at FF and have a window of about
90 ps up to their setup limit, and hold repair's whole buffers overshot
it: the endpoint keeps +30.1 ps of hold at FF. The 145 beat register
ends all had setup under 10 ps at SS, and every other group at least
11.1 ps (lane inputs). The flow's own -5.1 ps is a path from
``test_mode``, which the flow holds at 0 and the sign-off modes hold by
case analysis.

The next run keeps this layout up to routing and takes, in the routed
ECO, the last hold buffer off each endpoint under 10 ps of setup whose
hold slack is at least 25 ps (``hold_trim_setup``, ``hold_trim_hold``).
