g1200_route_11: the DMA engine's clock gate held beside its ports
=================================================================

In ``g1200_route_10`` the DMA engine's clock gate ended 115 um from the
AXI4 handshake ports that drive its enable, and its enable path from
``axi_arvalid`` set the top's worst slack (-33.0 ps in func). Placement
had put the gate beside those ports (165.1, 17.0 um), but the tree
builder moved it to (149.8, 99.1 um). This run, in a build folder of its
own, held the gate 3 um inside the south edge beside ``axi_arvalid``
through the tree.

The tree builder left the gate there, and the clock tree stage came out
at -120.9 ps (-42.7 ns of TNS) at SS against -48.9 ps in
``g1200_route_10``: the gate's branch now reached the DMA engine's
registers from the edge of the die. The run was stopped during routing
and the hold taken out again.

The run stopped before its final stage, so it gives no Vt mix.
