g1200_route_12: an RTL trial, the output buffer's load enables
==============================================================

This run tried a change of the RTL in a build folder and a work tree of
its own; the change is not in the project. In ``g1200_route_10`` the
paths from ``axi_rready`` to the DMA engine's output buffer (400
registers) ran through four gates of the pop and advance logic ahead of
their fan-out. The trial wrote each load enable of the head and the two
skid entries for both values of the ready input, with the ready picking
one (``pop_ready ? head_load_ready : head_load_held`` and so on), which is
the same function. All eleven testbench runs passed on it.

================================ =================== ===================
figure                           g1200_route_10      g1200_route_12
================================ =================== ===================
synthesized cells, top           49,177              49,535
setup WNS / TNS, clock tree      -48.9 ps / -18.1 ns -51.3 ps / -8.3 ns
setup WNS / TNS, final, flow SDC -27.3 ps / -10.9 ns -54.7 ps / -0.07 ns
failing endpoints, func SS       1,321               3
================================ =================== ===================

The paths from ``axi_rready`` closed. What was left were three: the DMA
engine's clock gate enable from ``axi_awvalid`` (-54.7 ps), ``issued[0]``
from ``axi_awvalid`` (-14.5 ps) and ``burst_len[0]`` from ``axi_arlen``
(-0.2 ps).

The split of this run's cells between R and L Vt was not kept; its
SLVT share, where the table gives one, comes from the stage's report.
