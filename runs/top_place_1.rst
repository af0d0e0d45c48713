top_place_1: first placement of the top
=======================================

The top from commit a343583 on the abstract of ``slice_place_1`` (LEF and
SS and FF views written from the placed slice), through synthesis,
floorplan, grid, scan and placement, with ``constraints/yarrow_vmu.sdc``
at SS. Timing is on placed wires with ideal clocks.

Report lines
------------

::

  floorplan: 1191 north pins, 548 south pins, 339 signals a slice
  floorplan: vertical arm 54.162 um (pins 32.7, routes 54.1), horizontal arm 37.260 um
  floorplan: yarrow_vmu die 290.898 x 274.320 um
  scan: yarrow_vmu stitched 12255 flops into 8 chains, longest 1532
  place: yarrow_vmu setup wns 13.6 ps tns 0.0 ps, hold wns -6.0 ps, 56247 cells, 8610.9 um2, SLVT 5.1%
  check: FAIL scan chains: 8 of 8 chains traced, longest 1532 flops, limit 1050

The worst setup endpoint is the output ``lane3_vst_ready`` (606 ps of
arrival against its 620 ps budget). Keep-outs, pin sides, slice
orientations, routing layers and channels pass the floorplan check.

Diagnosis
---------

The top has 12,255 scan flops, where the plan expected about 5,000 in the
crossbar's queues and return buffers, and ``TOP_CHAINS = 8`` gives chains
of 1,532 flops. The floorplan check fails
on that, and nothing in the flow can mend it: it needs more top chains
(13 for about 1,000 flops each, which widens ``scan_in`` and ``scan_out``)
or fewer top registers. The top's 48,207 synthesized cells are also over
the locked ceiling of 32,000 (see ``trial_synthesis``).

Not checked
-----------

The slice's timing views come from a placed slice without a clock tree,
so paths across the slice boundary are estimates. No tree, routing or IR
analysis was run at the top.
