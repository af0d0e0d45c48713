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
Vt mix, final (R / L / SL)       41,908 / 12,172     46,623 / 7,383
                                 / 13,567            / 14,487
SLVT share                       20.1%               21.2%
================================ =================== ===================

The change of thirteen buffers moved placement and routing enough to cost
10 ps on the worst path. The AXI4 inputs into the DMA engine still set
it (``axi_arvalid`` to the clock gate's enable, -33.0 ps), and the
command inputs (-21.5 ps) and the scan inputs into the slices in func
(-24.2 ps) now miss as well.

The layout was then judged by ``make grade-1200-signoff-yarrow_vmu
SIGNOFF_JOBS=8`` on commit c36fb40 (80 minutes), with the slice of
``g1200_route_5``:

================================ ==========================================
check or figure                  ``g1200_route_10``
================================ ==========================================
verdict                          SIGNOFF FAIL: 28 passed; slack, levels and
                                 record failed
setup, func and vx_off at SS     -30.0 ps, ``axi_arvalid`` to the DMA
                                 engine's clock gate enable; 1,142 and 538
                                 endpoints (12.45 and 5.04 ns in all)
hold, worst mode and corner      +8.1 ps
electrical                       19 of 19 (every port has its buffer)
frozen                           4 of 4 (ports, pins, pin order and outline
                                 of Release 1.2)
power (workload at 833 ps)       203.1 mW with the four slices at 39.0 mW
static drop (top's share 2.0%)   VDD_AO 1.72%, VDD_VX 1.63%, VSS 1.62%
drc, lvs, routing, ir, gatesim,  pass
mutants, clocks, sdc
levels                           fails: the slice's own run ends FAIL on
                                 its record check alone
record                           fails: no recorded row for the grade yet
================================ ==========================================

The project's own checks on these layouts are in ``doc/own_checks.rst``,
section The 1.2 GHz grade: flat timing misses setup (-49.6 ps, func SS)
and hold (-17.0 ps, shift SS), and every other check passes, the summed
drop among them (1.72%, 1.80% and 1.79% on VDD_AO, VDD_VX and VSS).

