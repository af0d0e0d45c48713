g1200_route_7: the DMA engine's branch one buffer later
=======================================================

In ``g1200_route_3`` only the AXI4 inputs into the DMA engine still
failed. The engine's registers sat at the registers' mean clock arrival
(about 590 ps), and each of those port paths lost about 55 ps to the
derates of the latency. The branch had 114 ps in hand toward the AXI4
outputs and 10 ps on its own paths, and the AXI4 inputs into it had 13 ps
of hold at FF. ``g1200_route_2`` had shown that two buffers ahead of the
gate cost more in hold buffers than they gained, so this run put one
buffer ahead of the DMA engine's clock gate (``gate_clock_delays`` in the
grade's top settings), in a build folder of its own, and was then built
again in the project's folder with the same result.

================================ ======================== ========================
figure                           g1200_route_5            g1200_route_7
================================ ======================== ========================
setup WNS / TNS, clock tree      -69.5 ps / -43.0 ns      -49.2 ps / -33.0 ns
setup WNS / TNS, final, flow SDC -55.1 ps / -18.8 ns      -22.8 ps / -4.6 ns
setup WNS, final, func mode      -55.1 ps                 -22.8 ps, 447 endpoints
hold WNS, final, FF              +8.7 ps                  +5.5 ps
AXI4 outputs from the DMA engine +114.2 ps                +60.8 ps
cells                            65,891                   67,647
cell area                        9,661.3 um2              9,816.9 um2
Vt mix, final (R / L / SL)       41,323 / 13,254 / 11,314 41,908 / 12,172 / 13,567
SLVT share                       17.2%                    20.1%
================================ ======================== ========================

Only AXI4 inputs into the DMA engine still fail in the func mode at SS:
``axi_rready`` to the output buffer's registers (-22.8 ps, 400
endpoints), the clock gate's enable from ``axi_arvalid`` (-17.0 ps) and
a few address, length and write inputs (-2 to -21 ps). The lane inputs
close with 0.1 ps, the command inputs with 11 ps, the crossbar with
11.7 ps. The AXI4 inputs now have 7 ps of hold at FF, so the branch
cannot move later without hold buffers on the same paths. The path from
``axi_rready`` has 240 ps of logic and buffering to 400 registers, all
in SLVT, against the 303 ps that the 500 ps budget and the uncertainty
leave, less the 55 ps of derate.
