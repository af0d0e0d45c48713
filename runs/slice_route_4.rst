slice_route_4 to slice_route_6: spare cells, decap and the banks' clock
=======================================================================

These three runs took the slice from its release layout to the one of
Release 1.1. Each ran from placement to GDS and the abstract at 6 threads
on the release's synthesis, in a work tree of its own. They added the
spare-cell groups and the decap (``flow/spares.tcl``, ``flow/decap.tcl``),
removed the scan outputs' old drivers and the tie cell behind them, and
moved the banks' clock from the nearest leaf to an aim of 25 ps over the
registers' mean arrival, so that the banks stay inside the skew limit
across the hierarchy, which now counts their clock pins.

``slice_route_4`` hung each bank's buffer at the bank's pin on the tree
net whose estimate came nearest the aim. Three banks took the same leaf,
driven by a BUFx4, and the three long wires to the banks gave that leaf
28.9 fF and a 94 ps slew. On the routed wires the registers behind it
came 50 ps late, the latest at 347.5 ps against 298.8 ps in the release::

  g_queue[1].u_queue.g_slot[3].data[46]$_DFF_P_/CLK at 347.5 ps
  clkbuf_leaf_21_clk/Y (BUFx4_ASAP7_75t_R)   fanout 4   28.9 fF   slew 94.0 ps

Its first try also read the registers' mean arrival as minus infinity,
since the spare flops sit on a tie net and have no clock, so the mean now
leaves them out. ``slice_route_5`` allowed only trunk nets, which feed
tree buffers alone, and one bank to a net. That left too few nets near
the aim, and the banks came at 223 to 341 ps. ``slice_route_6`` put each
bank's buffer at the chosen net's driver, so that the net carries one more
input and not the wire, and tried the sixteen nets with the nearest
estimates on each bank, keeping the one whose real arrival came nearest.
The banks then came at 305.8 to 315.5 ps against the aim of 307.2 ps.

===================================== ============== ============== ==============
figure                                slice_route_4  slice_route_5  slice_route_6
===================================== ============== ============== ==============
banks' clock, after the tree (ps)     328.4 to 332.3 223.4 to 341.0 305.8 to 315.5
registers' mean arrival (ps)          282.2          282.2          282.2
setup / hold, final stage (ps)        +40.9 / +10.3  +31.8 / +12.3  +44.8 / +10.1
spare cells, groups                   306, 17        306, 17        306, 17
decap cells, estimated capacitance    1,923, 8.1 pF  1,994, 8.6 pF  1,994, 8.6 pF
outputs that drive nothing            0              0              0
===================================== ============== ============== ==============

The final stage's figures are the flow's, at SS for setup and FF for hold.
The views' GDS check found no shape of ``slice_route_4`` outside the
slice's outline, as in the release. A sign-off run of ``slice_route_4``
without the bench, coverage and mutant checks passed lock, size,
structure, design, equiv, lvs, crossings, rtl, grid, parasitics,
electrical, corners, placement, slack, routing, macros, exceptions,
constrained, clocks, sdc, power, drc, ir and goals (``SIGNOFF PARTIAL
vmu_slice: 24 passed``), so the spare flops and the decap trip none of
them. ``slice_route_6`` was not judged by the sign-off command on
its own; the release run ``release_1_1`` judges its flow.
