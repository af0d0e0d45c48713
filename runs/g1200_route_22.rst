g1200_route_22: hold repair against the real budget of axi_rready (withdrawn)
=============================================================================

Hold repair does not delay a path below zero setup slack. With the flow's
20 ps on ``axi_rready`` (``g1200_route_21``), its load-enable paths read
about -6 ps of setup in the flow, so the idea was that repair had left
their short branches alone. This run restored the real 500 ps budget of
``axi_rready`` in the routed ECO just before hold repair.

The block's own timing came out the same (+9.0 ps setup and +0.4 ps hold
at SS in func), so that was not the cause. Flat timing became worse:

================================ =================== ===================
flat, flow extraction            g1200_route_21      g1200_route_22
================================ =================== ===================
setup WNS, func SS               +12.0 ps            -24.0 ps
                                                     (``u_dma.head_data[27]``
                                                     to ``axi_rdata[27]``)
hold WNS, func SS                -2.1 ps             -6.3 ps
hold WNS, shift SS               -7.1 ps             -3.0 ps
cells, area                      66,805, 9,738.3 um2 66,780, 9,736.4 um2
================================ =================== ===================

The change was withdrawn, and the 1.2 GHz top is ``g1200_route_21``,
built again from the same files with the same bytes (final DEF SHA-1
``5152b281``).
