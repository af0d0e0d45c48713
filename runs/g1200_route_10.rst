g1200_route_10: port buffers on the top's own scan outputs
==========================================================

The top's sign-off run on ``g1200_route_7`` failed the electrical check
on twelve ports: ``scan_out[32]`` to ``scan_out[43]``, the outputs of the
top's own scan chains, met logic with no buffer. Each leaves through an
AND gate on ``test_mode``, and ``g1200_route_2`` had put the hold of
``test_mode`` at 0 ahead of the port buffers, so the buffer pass saw
constant outputs and left them out. The hold now goes in after the port
buffers (``flow/place.tcl``). The same run measured the top's setup at
-24.2 ps in func and vx_off at SS (``axi_rready`` to ``u_dma.head_be[5]``,
480 endpoints, 4.55 ns in all) and passed every other check it reached
(lock, size, structure, design, equiv, frozen, bench, placement,
coverage, crossings, lvs, grid, parasitics, corners, macros, power,
gatesim); it was stopped during DRC to sign off this layout instead.

================================ =================== ===================
figure                           g1200_route_7       g1200_route_10
================================ =================== ===================
port buffers at the top          1,688               1,701
setup WNS / TNS, clock tree      -49.2 ps / -33.0 ns -48.9 ps / -18.1 ns
setup WNS / TNS, final, flow SDC -22.8 ps / -4.6 ns  -27.3 ps / -10.9 ns
setup WNS / TNS, final, func     -22.8 ps / -4.5 ns  -33.0 ps / -17.1 ns
hold WNS, final, FF              +5.5 ps             +5.2 ps
cells                            67,647              68,493
SLVT share                       20.1%               21.2%
================================ =================== ===================

The change of thirteen buffers moved placement and routing enough to cost
10 ps on the worst path. The AXI4 inputs into the DMA engine still set
it (``axi_arvalid`` to the clock gate's enable, -33.0 ps), and the
command inputs (-21.5 ps) and the scan inputs into the slices in func
(-24.2 ps) now miss as well.
