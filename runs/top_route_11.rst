top_route_11 to top_route_13: outline, spare cells, decap and the slices' clock
================================================================================

These three runs took the top from its release layout to the one of
Release 1.1, each from synthesis or the floorplan to GDS at 6 to 8
threads in a work tree of its own. All three hold the registered read
enable of the DMA engine (49,322 cells after synthesis), the rows one row
short of the north and south edges with the deeper pins and the edge
strips, the spare cells and the decap, and the slices' clock branches from
the centre. ``top_route_11`` read the slice of ``slice_route_4``,
``top_route_12`` that of ``slice_route_5`` and ``top_route_13`` that of
``slice_route_6``.

The views' GDS check found no shape past the die in any of them::

  views: PASS gds yarrow_vmu: every shape inside the die 0.000 0.000 323.514 284.580

The release GDS had crossed the north and south edges on 16 layers, by
up to 23 nm (``top_views_2``).

In ``top_route_11`` each slice's branch was a clock gate and three BUFx4
cells. After the tree they reached the four slice pins within 3.8 ps, but
the tree stage's repair then put two buffers on the long wires of the
upper branches and three on the lower ones, so on the routed wires the
pins came at 393.5, 394.4, 422.1 and 414.4 ps. With the slice of
``slice_route_4``, whose registers behind one leaf were 50 ps late, flat
timing read a skew of 128.4 ps over the flops at SS and a hold miss of
1.9 ps at FF. ``top_route_12`` gave each branch five BUFx8 cells, the
first beside the gate, and kept repair off the branches. Its four pins
came within 3.2 ps on the routed wires (369.7 to 372.9 ps), and the skew
over the flops fell to 50.4 ps at SS, but its slice's banks spread from
575 to 694 ps, 119.2 ps over every clock pin. ``top_route_13``, with the
banks of ``slice_route_6``, passes every flat check::

  flat: PASS func ss skew of clk over every clock pin 41.7 ps, 44876 pins
  flat: PASS func ss skew of clk over flops only 41.7 ps, 44856 pins
  flat: PASS func ff skew of clk over every clock pin 31.6 ps, 44876 pins
  flat: PASS func ff hold WNS 10.1 ps, extracted wires

======================================== ============== ============== ==============
figure                                   top_route_11   top_route_12   top_route_13
======================================== ============== ============== ==============
slice clock pins, after the tree (ps)    409.9 to 413.7 404.7 to 405.6 404.7 to 405.6
slice clock pins, routed (ps)            393.5 to 422.1 369.7 to 372.9 not read
setup / hold, final stage (ps)           +30.3 / +10.3  +48.4 / +10.3  +59.4 / +10.5
flat setup, func SS (ps)                 +6.5           +30.3          +25.2
flat hold, func FF (ps)                  -1.9           +10.3          +10.1
skew over every clock pin, SS / FF (ps)  139.4 / 70.0   119.2 / 58.7   41.7 / 31.6
skew over the flops, SS / FF (ps)        128.4 / 62.1   50.4 / 32.0    41.7 / 26.8
spare cells, groups                      630, 35        630, 35        630, 35
decap cells, estimated capacitance       13,041, 58 pF  12,968, 58 pF  12,968, 58 pF
outputs that drive nothing               0              0              0
======================================== ============== ============== ==============

The final stage's figures are the flow's. Flat timing used the flow's
own extraction of both levels (``make own-flat``), func mode at SS and
FF, and vx_off as well for ``top_route_13``, where it passed at +52.9 ps
setup and +10.5 ps hold. The top registers' mean arrival rose from
606.6 ps in the release to 658.9 ps after the tree, because eight BUFx4
cells now lead the top's tree to meet the slices' registers. A sign-off
run of ``top_route_11`` without the bench, coverage, mutant and DRC checks
passed lock, size, design, structure, crossings, equiv, grid, placement,
macros, rtl, lvs, electrical, parasitics, slack, corners and power before
it was stopped to leave memory for the release run.
