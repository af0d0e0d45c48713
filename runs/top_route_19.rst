top_route_19 to top_route_22: the 1.0 GHz top with flush and fair arbiters
==========================================================================

These runs lay the 1.0 GHz top out again as the RTL of the flush, the
arbiters and the write response took shape, each on the slice of
``slice_route_9``. Only ``top_route_22`` is kept.

============= ========================================== ================================================
run           design files                               outcome
============= ========================================== ================================================
top_route_19  slice flush and tag order, no write fence, final +45.8 / +11.3 ps; the testbench then showed
              the crossbar's pointer as before           lanes 1 and 3 held about 2,400 cycles behind the
                                                         fair slice, so the crossbar changed too
top_route_20  crossbar lanes in least-recently-granted   final +47.7 / +12.2 ps; 12,644 scan flops, longest
              order (commit 922472f)                     chain 1,054 against 1,050
top_route_21  crossbar pointer that waits for a lane's   final +49.0 / +12.9 ps, 12,588 flops, longest
              credit (commit c7bec80)                    1,049; but the die came out one row (0.27 um)
                                                         taller, since the floorplan sizes the horizontal
                                                         arm from the slice's signal count, which ``flush``
                                                         raised, and 1,191 north pins lay inside the die
                                                         (views and ``own-floorplan`` failed)
top_route_22  the arms kept at Release 1.2's widths      kept
              (commit 48bdac2)
============= ========================================== ================================================

================================ =================== ===================
figure                           top_route_18        top_route_22
================================ =================== ===================
setup WNS, clock tree            +13.3 ps            +3.5 ps
setup WNS, final, flow           +51.9 ps            +36.5 ps
hold WNS, final, SS / FF         +40.5 / +11.2 ps    +37.7 / +12.9 ps
cells, area                      65,076, 9,669.5 um2 64,892, 9,630.4 um2
scan flops, longest chain        12,587, 1,049       12,588, 1,049
router DRC markers               0                   0
die                              323.514 x 284.580   323.514 x 284.580
================================ =================== ===================

The top's scan flops change by one: the DMA engine loses the fence's five
counter flops and the sequencer gains the flush counter and its output
register (six). ``make views`` wrote and checked 21 of 21 views, with the
timing read back on the views at +36.5 / +37.7 ps in func at SS, and
``own-floorplan``, ``own-scan``, ``own-xstate``, ``own-clamp`` and
``own-resets`` passed.
