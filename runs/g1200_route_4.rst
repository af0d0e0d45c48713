g1200_route_4: copied clock gates
=================================

The DMA engine's clock gate sits at the top of its own branch, so its
enable path from ``axi_awvalid`` has the least time of any. This run let
the tree builder copy clock gates into their branches
(``-clone_clock_gates``, with the register port's gate kept, since
``lite_clk`` is defined on its output), on ``g1200_route_3``'s settings.

================================ =================== ===================
figure                           g1200_route_3       g1200_route_4
================================ =================== ===================
clock gates at the top           7                   10
setup WNS / TNS, clock tree      -69.5 ps / -43.0 ns -75.7 ps / -22.8 ns
setup WNS / TNS, final, flow SDC -55.1 ps / -18.8 ns -61.3 ps / -17.1 ns
setup WNS, final, func mode      -55.1 ps            -66.1 ps
SLVT share                       17.2%               20.7%
================================ =================== ===================

The builder made one copy of the DMA engine's gate and two of the lane
gate, but at the same depth as the original, so the copies' enables
missed as before (``axi_arvalid`` to the copy's enable -66.1 ps). The
option was taken out again.

The split of this run's cells between R and L Vt was not kept; its
SLVT share, where the table gives one, comes from the stage's report.
