top_route_2: edge pins and early slice clocks
=============================================

The top after ``top_route_1``'s fixes, with the mirrored slices on track.
It routed in detail but left 199 router markers, and global-route repair
took the top from 54,859 to 67,770 cells.

Router markers
--------------

193 of the 199 markers lay within 10 um of the north and south edges,
between the edge pins and their escapes on M4 to M6::

  68 Lef58EolKeepOut, 44 Short, 33 Metal Spacing, 26 Lef58SpacingEndOfLine,
  21 Cut Spacing, 7 Corner Spacing

The floorplan put a pin on every M5 and M7 track of the arm's ends. Pins
now keep a free track between them, and the vertical arm grows to hold
them (65.3 um for the 1,191 north pins, from 54.4).

Slice clocks
------------

Before repair, hold at FF failed on 8,776 ps of TNS, worst on paths out of
the slices::

  Startpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_xbar.deq_q[5]$_DFF_P_
     105.55 ^ u_clock_root.g_slice_gate[0].u_gate.u_icg/GCLK
     106.61 ^ u_slice0/clk (vmu_slice)
     355.27 ^ u_xbar.deq_q[5]$_DFF_P_/CLK
     -24.99   slack (VIOLATED)

The tree builder leaves each slice's clock pin straight on its gate near
the root, so with the slice's own insertion of about 110 ps at FF its
registers ran some 140 ps ahead of the top's. The slice's abstract stage
now writes its registers' mean clock arrival beside each view, and the
top's clock tree stage puts BUFx4 cells in front of each slice clock pin
until the slice's registers meet the top's mean arrival at SS.

=================================== ============== ==============
figure                              top_route_2    next run
=================================== ============== ==============
slice registers against top (SS)    about -140 ps  -1.1 to -1.9 ps
setup WNS after the tree (SS)       -32.8 ps       0.3 ps
cells after global-route repair     67,770         63,655
router markers                      199            77
=================================== ============== ==============

Not checked
-----------

Neither run was extracted or judged by the sign-off command.
