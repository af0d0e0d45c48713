top_place_2: the top with twelve chains
=======================================

The top from commit 1ec96d1, which sets ``TOP_CHAINS = 12`` and
``RETURN_DEPTH = 10`` after ``top_place_1``, on the abstract of
``slice_place_1``, with ``constraints/yarrow_vmu.sdc`` at SS. The flow
settings now take the chain counts from the package. Timing is on placed
wires with ideal clocks.

Report lines
------------

::

  synth: yarrow_vmu has 46095 standard cells, 93 SLVT (0.2%)
  floorplan: 1191 north pins, 556 south pins, 339 signals a slice
  floorplan: vertical arm 54.432 um (pins 32.7, routes 54.4), horizontal arm 37.260 um
  floorplan: yarrow_vmu die 291.168 x 274.320 um
  scan: yarrow_vmu stitched 11679 flops into 12 chains, longest 974
  place: yarrow_vmu setup wns 18.4 ps tns 0.0 ps, hold wns -4.2 ps, 53361 cells, 8208.0 um2, SLVT 5.3%
  check: yarrow_vmu PASS

The worst setup endpoints are the outputs ``lane3_vst_ready`` and
``lane1_vst_ready`` (602 and 600 ps of arrival against 620 ps), then
``scan_out[5]``.

============================ ============== ==============
figure                       top_place_1    top_place_2
============================ ============== ==============
synthesized cells            48,207         46,095
scan flops                   12,255         11,679
top chains, longest          8, 1,532       12, 974
floorplan check              fail (chains)  pass
setup WNS (ps)               13.6           18.4
placed cell area (um2)       8,611          8,208
die (um)                     290.9 x 274.3  291.2 x 274.3
============================ ============== ==============

The eight new scan ports widen the vertical arm by 0.27 um, since the arm
follows the signal count.

Not checked
-----------

The top is still 44% over its locked ceiling of 32,000 cells. The slice
views come from a placed slice with ideal clocks, and no tree, routing or
IR analysis was run.
