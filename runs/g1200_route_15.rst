g1200_route_15: one payload register, the DMA engine's branch at the mean
=========================================================================

The same settings as ``g1200_route_14`` on the RTL with one address
payload register for both channels (commit 83eef4b). The slice was that
of ``g1200_route_5``; its stages were run again because the grade's
constraint files changed, and its clock tree database came out with the
same bytes, so nothing after it was run.

================================ =================== ===================
figure                           g1200_route_14      g1200_route_15
================================ =================== ===================
setup WNS / TNS, clock tree      -37.6 ps / -13.9 ns -18.5 ps / -1.6 ns
setup WNS / TNS, final, flow     +1.5 ps / 0         -8.8 ps / -76.8 ps
hold WNS, final, SS / FF         -0.0 / +4.1 ps      +12.3 / +10.5 ps
cells, area                      67,710, 9,829.2 um2 66,114, 9,688.4 um2
Vt mix (R / L / SL)              41,785 / 12,865 /   42,223 / 10,148 /
                                 13,060              13,743
SLVT share                       19.3%               20.8%
scan chains, longest             1,051 (over)        1,049
================================ =================== ===================

Only ``axi_rready`` into the DMA engine's output buffer missed
(``axi_rready`` to ``u_dma.head_be[7]``, -11.0 ps). Every other group
had at least 11 ps: lane inputs +11.4 ps, command inputs +19.4 ps, the
DMA engine's outputs to ``axi_rdata`` +65.5 ps. The output buffer's
registers capture at the DMA branch's early arrival, about 83 ps before
the late arrival of the reference register, and launch ``axi_rdata``
with more than 60 ps to spare, so their branch can go later. The next
run puts one buffer ahead of the DMA engine's gate, as before the RTL
change, but now for ``axi_rready``.
