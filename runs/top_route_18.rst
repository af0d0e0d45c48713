top_route_18: the 1.0 GHz top with synchronized resets and the write fence
===========================================================================

This run lays the 1.0 GHz top out again from the RTL of commit c341375:
every reset synchronizer takes its pin as data, the DMA engine's and the
register port's readies are gated by the registered reset, the write
response waits for a fence read to all four slices, and the sequencer
passes waking after a reset with the rail requested. The settings are
those of ``top_route_17`` but for the reset synchronizers, which no
longer have an asynchronous reset and are kept out of the scan chains
by name. The slice's layout has the bytes of Release 1.2's (final DEF
SHA-1 ``80bff380``), since its RTL did not change.

================================ =================== ===================
figure                           top_route_17        top_route_18
================================ =================== ===================
setup WNS, clock tree            +27.5 ps            +13.3 ps
setup WNS, final, flow           +55.8 ps            +51.9 ps
hold WNS, final, SS / FF         +25.5 / +10.3 ps    +40.5 / +11.2 ps
cells, area                      65,865, 9,698.5 um2 65,076, 9,669.5 um2
Vt mix (R / L / SL)              57,346 / 5,484 /    57,500 / 4,948 /
                                 3,035               2,628
SLVT share                       4.6%                4.0%
scan flops, longest chain        12,582, 1,049       12,587, 1,049
router DRC markers               0                   0
================================ =================== ===================

The five new scan flops are the fence's counters in the DMA engine; the
eight flops of the four logic-reset synchronizers stay out of the chains,
and the two of the rail request's synchronizer keep their asynchronous
reset. Flat timing across both levels on the flow's extraction
(``make own-flat``) passes every mode and corner, with setup +22.3 ps in
func at SS and hold +9.2 ps in shift at FF. A first flat run, before the
shift mode held the resets inactive, was not made at this grade; at the
1.2 GHz grade it showed ``por_n`` reaching the register port's readies
through the bypassed synchronizer (``g1200_route_21``).

Sign-off
--------

``signoff run signoff/yarrow_vmu.toml -j 8 --record`` (into
``build/signoff/yarrow_vmu``) on the design files of commit 9fd66db,
after the slice's own run on the same RTL and testbench (SIGNOFF PASS
with 28 checks), 55 minutes (10:27 to 11:22):

::

   PASS  frozen       4 of 4 items passed, 253 s
   PASS  slack        66 of 66 items passed, 1115 s
   PASS  mutants      2 of 2 items passed, 2269 s
         note: survivor 11 (all): rtl/vmu_reset_sync.sv:44: u_por_sync.test_mode_n stuck at 1
         note: survivor 93 (control): ... u_slice2.u_stream.advance_skip stuck at 0 ...
         note: survivor 102 (control): ... 'head_slot[k] && slot_skip[k]' stuck at 0 ...
   PASS  levels
   SIGNOFF PASS yarrow_vmu: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ =================== ===================
figure (sign-off)                top_route_17        top_route_18
                                 (``release_2_0``)
================================ =================== ===================
setup, SS, func and vx_off       +65.6 ps            +51.6 ps
hold, worst (FF, shift)          +9.7 ps             +8.9 ps
power, whole block               169.8 mW            169.4 mW
static drop, top's worst share   1.44%               1.43%
mutants, all / control           28 of 30, 18 of 20  29 of 30, 18 of 20
lines / branches                 100% / 99.7%        100% / 99.7%
timed / excepted endpoints       79,496 / 11,842     79,517 / 54
================================ =================== ===================

The excepted endpoints fall from 11,842 to 54 because shift mode holds
the resets inactive, so the bounds on the reset pins no longer reach the
registers through the bypassed synchronizers in that mode.
