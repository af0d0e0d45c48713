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

Sign-off
--------

``signoff run signoff/yarrow_vmu.toml -j 8 --record`` (into
``build/signoff/yarrow_vmu``) on the design files of commit 48bdac2 for
the layout, after the slice's own run on the same RTL and testbench
(SIGNOFF PASS with 28 checks), about 52 minutes:

::

   PASS  frozen       4 of 4 items passed, 239 s
   PASS  slack        66 of 66 items passed, 876 s
   PASS  mutants      2 of 2 items passed, 2690 s
         note: survivor 10 (all): rtl/vmu_sequencer.sv:251: 'flush_count_d != '0' stuck at 1, in the logic of u_sequencer.clk_en_q
         note: survivor 12 (all): rtl/vmu_reset_sync.sv:44: u_por_sync.test_mode_n stuck at 1
         note: survivor 100 (control): rtl/vmu_xbar.sv:299: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_xbar.g_slice[0].first ...
         note: survivor 102 (control): rtl/vmu_slice_stream.sv:147: 'head_slot[k] && slot_skip[k]' stuck at 0 ...
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS yarrow_vmu: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ =================== ===================
figure (sign-off)                top_route_18        top_route_22
================================ =================== ===================
setup, SS, func and vx_off       +51.6 ps            +40.9 ps
hold, worst (FF, shift)          +8.9 ps             +11.6 ps
power, whole block               169.4 mW            169.5 mW
static drop, top's worst share   1.43%               1.43%
mutants, all / control           29 of 30, 18 of 20  28 of 30, 18 of 20
lines / branches                 100% / 99.7%        99.8% / 99.5%
microthread loads per 100 cycles 334                 332
================================ =================== ===================

The new survivors 10 and 100 cannot change a port (``doc/verification.rst``,
section Surviving mutants). The project's own checks on this layout and
the sign-off parasitics all pass: flat timing +42.4 / +31.8 ps in func at
SS and +9.9 ps of hold at FF, skew 42.7 ps at SS and 31.4 ps at FF, SLVT
0.4% / 5.2% / 2.1%, summed static drop 1.430% / 1.504% / 1.498% at peak,
idle power 1.3% of full load, scan 44 chains with the longest 1,049, and
the resets, clamps and unknown-state checks. ``make release-compare``
passes, with ``flush`` the slice's one new pin.
