g1200_route_9: synthesis at high effort, the top for speed
==========================================================

The AXI4 input cones of ``g1200_route_7`` run through four or five gates
ahead of their fan-out to the DMA engine's output buffer. This run, in a
build folder of its own on the settings of ``g1200_route_8``, synthesized
both levels at high effort and the top for speed, to see whether
synthesis would shape those cones better.

================================ =================== ===================
figure                           g1200_route_8       g1200_route_9
================================ =================== ===================
synthesized cells, slice / top   21,324 / 49,177     20,881 / 46,142
slice setup, final stage         +15.3 ps            +26.8 ps
top setup WNS / TNS, clock tree  -47.5 ps / -8.1 ns  -34.3 ps / -5.3 ns
top setup WNS / TNS, routed      n/a                 -72.4 ps / -3.9 ns
top setup WNS / TNS, after ECO   n/a                 -66.3 ps / -3.4 ns
================================ =================== ===================

The top came out of the clock tree stage better, but routing cost it
38 ps on its worst path and repair won back only 6. The final stage then
stopped on the project's check of unloaded outputs: synthesis had left a
full adder's sum output (``FAx1`` SN) unconnected, which the check allows
only for the top-bit carry. The settings were not kept. The slice gained
11 ps, which is worth another look when the slice is laid out again.

The split of this run's cells between R and L Vt was not kept; its
SLVT share, where the table gives one, comes from the stage's report.
