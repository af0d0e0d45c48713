g1200_route_24 to g1200_route_40: the 1.2 GHz top with flush and fair arbiters
==============================================================================

These runs lay the 1.2 GHz top out from the RTL of the flush, the fair
arbiters and the write response without a fence, on the slice of
``g1200_route_23``, and look for flow margins that also mend flat timing
across both levels, which ``g1200_route_21`` missed by 18.1 ps of setup
on the AXI4 read outputs and 3.7 ps of hold on ``axi_rready`` (func SS)
and 1.9 ps on ``csr_irq`` (shift FF). Setup and hold below are the
sign-off modes' constraints timed on the flow's extraction with the
slice's views (func, SS and FF), and flat timing is ``make
grade-1200-own-flat`` on the flow's top extraction and the slice's
sign-off parasitics. For ``g1200_route_37`` the sign-off command's own
slack check (``--only slack``) gave +0.7 / +10.5 ps against +0.4 / +8.0
ps here.

Runs 26 to 37 and 39 were made in folders of their own with the flow
SDC's variants outside ``constraints/``. Synthesis reads SDC files only
from the folders that it is allowed to read, so in those runs it found
no clock and mapped the top unconstrained (50,142 cells against 48,467),
while the layout stages read the variants in full. Their layouts are
comparable among themselves; runs 38 and 40 are the committed flow.

============== ===================================================== ============== =============== =====================
run            flow margins and ECO                                  setup / hold   flat setup /    outcome
                                                                     SS             hold, func SS
============== ===================================================== ============== =============== =====================
g1200_route_24 AXI4 outputs +55 ps, inputs +20 ps, handshakes 15 ps  n/r            n/r             route -144.7 ps on
               of hold margin                                                                       the flow's SDC,
                                                                                                    stopped
g1200_route_25 AXI4 outputs +55, ``axi_rready`` and W data +20,      -45.0 / +12.6  -30.7 / -7.3    dropped
               ``axi_rready`` and ``axi_arvalid`` 8 ps of hold
g1200_route_26 ``g1200_route_21``'s margins, AXI4 outputs +25, the   -24.2 / +10.1  n/r             dropped
               register port's outputs 15 ps of hold
g1200_route_27 as 26 without ``axi_rready``'s +20, its and           -22.6 (ECO)    n/r             stopped at an open
               ``axi_arvalid``'s hold margin 8 ps                                                   adder sum
g1200_route_28 ``g1200_route_21``'s margins and the register port's  -13.7 / +9.5   -27.6 / -6.9    hold buffers right
               15 ps of hold                                                                        behind the inputs
g1200_route_29 as 28 with AXI4 outputs +12                           -5.8 / +9.8    -27.6 / -9.8    margins kept
g1200_route_30 29's arms fixed, root hold buffers fast before hold   -19.1 (ECO)    n/r             repair put them back
               repair
g1200_route_31 as 28, first root buffer fast after repair, hold      -19.1 / +7.2   n/r             dropped
               buffers at the ends' D pins
g1200_route_32 as 31 on 29's margins                                 +1.7 / -3.9    n/r             dropped
g1200_route_33 as 28, whole root chain fast, branch hold buffers     -13.0 / +4.3   n/r             dropped
               (BUFx2 RVT) where 30 ps of setup is left
g1200_route_34 as 33 on 29's margins                                 +1.7 / -3.9    n/r             ``axi_rready``'s
                                                                                                    branches found no
                                                                                                    place
g1200_route_35 as 34, 10 ps of setup left                            -1.4 / +10.4   n/r             address registers
                                                                                                    lost setup
g1200_route_36 as 35 on ``axi_rready`` alone                         -12.5 / +10.5  n/r             dropped
g1200_route_37 as 35 on the four AXI4 handshake inputs, SLVT branch  +0.4 / +8.0    -33.4 / -14.0   flow committed
               buffers, 20 ps of setup left                                                         (bfacf9c)
g1200_route_38 37's flow, committed                                  +0.7 / +2.1    -33.6 / -21.4   flat worse
g1200_route_39 as 37 with the top's registers aimed 18 ps earlier    +1.9 / +10.1   -6.2 / +15.6    flow committed
                                                                                    (hold met in    (4e3b623)
                                                                                    every mode)
g1200_route_40 39's flow, committed (4e3b623)                        -18.0 / +6.2   -19.1 / +4.7    ``u_dma.b_valid``
                                                                                    (hold met in    behind three hold
                                                                                    every mode)     buffers
g1200_route_41 40's ECO again: the hold buffers in front of an end   +4.8 / +6.3    -17.3 / +4.8    flow committed
               that misses setup go, and its short paths get their                                  (e87a36e)
               own
g1200_route_42 41 with AXI4 outputs +25                              +4.0 / +8.4    -5.5 / +5.2     kept, signed off
                                                                                                    (4c83e3d)
============== ===================================================== ============== =============== =====================

What the runs showed:

* The DMA engine's AXI4 ports set the grade's worst ends, both ways. The
  engine's registers are both the ends of ``axi_rready``'s select tree and
  the starts of the AXI4 read outputs, so output margin costs the inputs
  setup in the same amount (runs 25 and 26).
* Hold repair put its buffers right behind the input ports (44 ps at SS
  behind ``axi_rready``), for the sake of the shortest branches, which
  delayed every branch. The ECO now gives those buffers a fast cell and
  puts hold buffers on the short branches alone (runs 33 to 37).
* Flat timing takes its port reference from a register near the mean
  clock arrival of all registers, most of them the slices'. Routed and
  extracted, the slices' registers came out 16 ps earlier than the clock
  tree's estimate and the top's 19 ps after them, so every port of the top
  lost that much in flat timing. With the top aimed 18 ps before the
  estimate, the two references nearly meet, and flat timing follows the
  top's own (run 39).
* An aim of 30 ps before the estimate gave the same five delay buffers as
  18 ps and the same tree, so it was not kept.
* With the references aligned, 25 ps of margin on the AXI4 outputs no
  longer cost the inputs their setup (run 42), where it had without
  (run 26).
* Runs 27 and 30 stopped at the final stage on one full adder's sum that
  repair had rebuilt from other cells and left open, as in
  ``g1200_route_21``; the grade's settings now allow such sums by cell
  rather than by instance name.

Sign-off
--------

``g1200_route_42`` was built again from commit 4c83e3d in
``build/grade_1200`` and came out as the trial to the byte (final DEF
SHA-1 ``68a44195``). ``signoff run signoff/yarrow_vmu_1200.toml -j 8
--record`` (into ``build/grade_1200/signoff/yarrow_vmu``), after the
slice's own run on the same RTL and testbench (SIGNOFF PASS with 29
checks), about 60 minutes beside the CI check:

::

   PASS  frozen       4 of 4 items passed, 222 s
   PASS  slack        66 of 66 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 2778 s
         note: survivor 10 (all): rtl/vmu_sequencer.sv:251: 'flush_count_d != '0' stuck at 1, in the logic of u_sequencer.clk_en_q
         note: survivor 12 (all): rtl/vmu_reset_sync.sv:44: u_por_sync.test_mode_n stuck at 1
         note: survivor 92 (control): rtl/vmu_slice_stream.sv:203: u_slice2.u_stream.advance_skip stuck at 0 ...
         note: survivor 100 (control): rtl/vmu_xbar.sv:299: bit 0 of a constant inverted in 'if (rst) begin', ... u_xbar.g_slice[0].first ...
         note: survivor 102 (control): rtl/vmu_slice_stream.sv:147: 'head_slot[k] && slot_skip[k]' stuck at 0 ...
   SIGNOFF PASS yarrow_vmu_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ =================== ===================
figure                           g1200_route_21      g1200_route_42
================================ =================== ===================
setup, SS (sign-off)             +0.5 ps             +5.8 ps (``axi_wdata[73]``
                                                     into the beat register)
hold, worst (sign-off)           +5.6 ps             +7.4 ps (shift, FF)
power, whole block               202.8 mW            202.4 mW
static drop, top's worst share   1.72%               1.71%
mutants, all / control           29 of 30, 18 of 20  28 of 30, 17 of 20
flat setup, func SS (own)        -18.1 ps            -6.5 ps
flat hold, worst (own)           -3.7 ps             +2.0 ps (shift, FF)
skew, SS / FF (own)              63.0 / 40.8 ps      56.1 / 42.5 ps
SLVT, slice / top / overall      2.2 / 22.3 / 9.4%   7.2 / 24.5 / 13.3%
cells, area                      66,805, 9,738.3 um2 66,247, 9,760.1 um2
================================ =================== ===================

The views of this top passed every check (21 of 21, read back at +9.3 /
+4.0 ps in func at SS), ``make grade-1200-release-compare`` passes with
its failing case, and the slice's and the top's LEFs are those of the
1.0 GHz grade byte for byte. The own checks all pass but flat timing,
which stays in ``signoff/pending`` at -6.5 ps of setup (``axi_wdata[73]``
into ``u_dma.pending_data[73]``) with hold met in every mode and corner;
summed static drop 1.72% / 1.79% / 1.78% at peak, idle power 1.7% of
full load, scan 44 chains with the longest 1,049.
