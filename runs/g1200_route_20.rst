g1200_route_20: the 1.2 GHz top with synchronized resets and the write fence
=============================================================================

This run lays the 1.2 GHz top out from the RTL of commit c341375 (the
changes of ``top_route_18``) with the settings of ``g1200_route_19``.
The slice's layout has the bytes of ``g1200_route_5`` (final DEF SHA-1
``18ddc870``), since its RTL did not change.

The flow ended 5.0 ps short of setup at SS, every failing end being a
load enable of the DMA engine's output buffer from ``axi_rready``:

::

   u_dma.head_be[11]$_SDFFE_PP0P_/D   1281.88  1286.87   -4.99 (VIOLATED)
   u_dma.head_be[9]$_SDFFE_PP0P_/D    1290.84  1293.56   -2.72 (VIOLATED)
   u_dma.head_data[33]$_SDFFE_PP0P_/D 1291.16  1293.60   -2.43 (VIOLATED)
   ... 33 ends in all

The worst path passes a BUFx2 hold buffer at the input (29.8 ps at SS)
and then nine cells of the select tree to the load enable. The hold
buffer serves the tree's shortest branch (+6.4 ps of hold at FF), so the
ECO's hold trim could neither take it out nor make it faster. The DMA
engine's branch lies 42 ps ahead of the registers' mean arrival even with
its delay buffer, but one more buffer there was ruled out, since the
engine's outputs to ``axi_rresp`` and ``axi_rdata`` had only 28 to 35 ps.

================================ ===================
figure                           g1200_route_20
================================ ===================
setup WNS / TNS, final, flow     -5.0 / -33.8 ps
hold WNS, final, SS / FF         +1.2 / +6.1 ps
cells, area                      65,794, 9,663.8 um2
SLVT share                       23.1%
================================ ===================

The next run gives the flow 20 ps more input delay on ``axi_rready``
(``g1200_route_21``).
