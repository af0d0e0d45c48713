g1200_route_13: an RTL trial, the address ready registers on the free clock
===========================================================================

This run added a second change to the trial of ``g1200_route_12``, again
outside the project. The DMA engine's clock gate opens for
``axi_awvalid`` or ``axi_arvalid`` only so that the two address ready
registers can rise one cycle after an address is offered to an idle
engine. The trial clocked those two registers from the free clock and
took the two inputs out of the gate's enable. Their raised ready opens the
gate for the cycle of the handshake, as before, so no port sees another
cycle; all eleven testbench runs passed.

================================ =================== ===================
figure                           g1200_route_12      g1200_route_13
================================ =================== ===================
setup WNS / TNS, clock tree      -51.3 ps / -8.3 ns  -36.0 ps / -49.9 ns
setup WNS / TNS, after the ECO   n/a                 -30.2 ps / -2.05 ns
failing endpoints, func SS       3                   204
================================ =================== ===================

The gate's enable no longer fails, but this layout missed on the address
and length captures of the DMA engine (``axi_awvalid`` and
``axi_arvalid`` into ``u_dma``, -30.2 ps, 80 endpoints) and on
``axi_rready`` (-14.2 ps, 123 endpoints). The final stage stopped on the
check of unloaded outputs: timing repair had rebuilt a cone into a full
adder whose sum drives nothing. The AXI4 address channels hold their
payload stable from ``awvalid`` until the handshake, and the ready rises
one cycle after valid, so the payload could be registered on the free
clock and captured from that register at the handshake without another
cycle at the ports. Together with the two trials above that is the RTL
change that the top would need. It was not made in this run.

The run stopped in its final stage's check, before the final netlist,
so it gives no Vt mix.
