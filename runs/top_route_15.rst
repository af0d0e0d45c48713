top_route_15: both levels from the Release 1.2 RTL
==================================================

Release 1.2 is a metal-only change on the layout of Release 1.1, but the
next all-layer layout will be built from the RTL again. This run checks
that ``make place`` and ``make gds`` still take the changed RTL (a write
to a read-only register answers SLVERR, ID revision 2) through the whole
flow, and that the result keeps up with the released layout.

It ran ``make gds NUM_THREADS=8`` on commit 3115c52 (the RTL change and
the release build; the flow stages as in Release 1.1), in a build folder whose stamps
were older, so every stage of both levels ran again. The slice was
synthesized and laid out again as ``slice_route_8``: its netlist and
final DEF have the same bytes as those of Release 1.1, since the slice's
RTL did not change. The top (``top_route_15``) took about 8 minutes from
synthesis to GDS. Its timing was then judged by the sign-off command's
slack check alone, ``signoff run signoff/yarrow_vmu.toml --only slack
-D layout=build`` (69 of 69 items passed, 832 s).

=================================== =================== =====================
figure                              Release 1.1         top_route_15
                                    (``release_1_1``)
=================================== =================== =====================
synthesized cells                   49,322              49,017
routed cells (final stage)          66,864              66,388
cell area (final stage)             9,633.9 um2         9,619.7 um2
SLVT share of cells (final stage)   8.3%                7.3%
setup, sign-off, worst mode         +37.6 ps            +37.1 ps
hold, sign-off, worst mode          +10.0 ps            +8.1 ps
setup / hold, final stage, SS       +37.1 / +31.6 ps    +37.7 / +32.4 ps
setup / hold, final stage, FF       +240.5 / +10.2 ps   +237.5 / +10.3 ps
=================================== =================== =====================

The worst setup path is ``axi_awvalid`` to the enable of the DMA engine's
clock gate (func SS), and the worst hold path ``csr_wvalid`` to
``u_csr.write_ready`` in shift mode at FF, 1.9 ps below the released
layout's. Both are met, so the flow from the RTL does not fall behind.
The synthesized top has 305 cells fewer than Release 1.1, although the
RTL change touches only a decode of eight address bits. Synthesis builds
the whole top again, and its mapping of the other logic moved as well.
This run was not signed off as a whole and is not a release.
