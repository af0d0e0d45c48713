release_2_0: the release run of Release 2.0, both speed grades
===============================================================

Release 2.0 is commit 1a84564: one RTL, with the DMA engine's AXI4
address capture on its free clock, in two implementations, the 1.0 GHz
grade and the 1.2 GHz grade, both on Release 1.2's outline, pins and pin
order. It was judged from two clean clones of that commit, each with an
empty build folder, with ``SIGNOFF_FLAGS=--record``, ``SIGNOFF_JOBS=8``
and ``NUM_THREADS=8``.

``make signoff`` runs ``signoff-grade`` for the 1.0 GHz grade and then
for the 1.2 GHz grade, about 85 minutes of top-level sign-off each on top
of the builds, the slices' runs, the views and the own checks. A top's
run takes up to about 30 GB on this 47 GB machine, so two cannot run at
once, but a slice's run can run beside a top's. The two grades therefore
ran from two clones of the same commit:

* clone A: ``make signoff-grade`` (the 1.0 GHz half of ``make signoff``),
  start to end, 8,052 s;
* clone B: what ``make signoff`` makes before the 1.2 GHz grade that the
  1.2 GHz grade reads, without the 1.0 GHz sign-off runs (``make release
  views`` and ``make release-compare``: the 1.0 GHz layouts and views,
  which the grade comparison reads, and Release 1.2, the frozen checks'
  reference), then the targets of ``make grade-1200-signoff-grade`` one by
  one in its order (``release``, ``release-compare``, ``signoff-vmu_slice``,
  ``signoff-yarrow_vmu``, ``views``, ``own-checks``), the top's sign-off
  held until clone A's top run had ended.

The first start of clone B made the 1.0 GHz reference with ``make release
views`` only, built the 1.2 GHz layouts and started the 1.2 GHz slice's
sign-off, whose frozen check then errored (``there is no file
build/release_1_2/vmu_slice/final.def``): Release 1.2 is built by the
1.0 GHz grade's ``release-compare``, which that start had left out. That
run was stopped 17 minutes in, ``make release-compare`` was made in the
clone, and the targets above ran again from ``release``; the 1.2 GHz
layouts of the first start were up to date and were kept. Since commit
ae57b65 every level's sign-off target builds Release 1.2 first, so that
a grade's sign-off also runs alone from a clean checkout.

Verdicts
--------

::

  1.0 GHz (clone A)
  SIGNOFF PASS vmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS yarrow_vmu: 30 passed; not applicable: antenna, rebuilt, faults, record
  views: PASS 21 of 21 views written
  make signoff-grade rc 0, 8,052 s (20:12:10 to 22:26:22)

  1.2 GHz (clone B)
  SIGNOFF PASS vmu_slice_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS yarrow_vmu_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
  views: PASS 21 of 21 views written
  own-checks: failed: own-flat      (flat: FAIL func ss setup WNS -6.8 ps, extracted wires)
  targets' status 1, from 20:46:17 to 00:10:55, the top's run held from 21:23:25 to 22:20:26

Each level's run time, from the sign-off command's last check:

================ ============= =============
level            1.0 GHz       1.2 GHz
================ ============= =============
slice            1,599 s       1,556 s
top              5,064 s       6,048 s
================ ============= =============

The slice's run of the 1.0 GHz grade has no frozen check, since its
configuration freezes nothing: its layout has the bytes of Release 1.2's
slice (below). The 1.2 GHz slice's frozen check holds its outline, ports,
pins and pin order to Release 1.2's slice.

The layouts
-----------

The layouts of the release run have the bytes of the runs that the
README reported before it: the final DEFs of the 1.0 GHz slice and top
equal those of ``top_route_17`` (and the slice that of Release 1.2), and
those of the 1.2 GHz slice and top equal ``g1200_route_5`` and
``g1200_route_19`` (SHA-1 ``80bff380``, ``10282468``, ``18ddc870`` and
``4b42f79d``). The GDS files differ only in the dates of their records.
Each grade's layout, from synthesis to the merged GDS of both levels, took
about 7 minutes at 8 threads (1.0 GHz 20:12:10 to 20:19:31, 1.2 GHz
20:20:50 to 20:27:58, from the logs' times).

Release bars
------------

``signoff run --release`` ran at each slice on the databases of the
release run, each with its own ``--out``, beside clone A's top run,
comparing the run's figures with the rows that the release run had
written to ``runs/signoff.csv``::

  SIGNOFF PASS vmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults         (1,602 s)
  SIGNOFF PASS vmu_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults           (1,600 s)

At the 1.0 GHz top it started once the 1.2 GHz top's run had ended
(00:01:32), since two top-level runs do not fit in memory together. It
was stopped at 01:55, 6,210 s in, unfinished, so that this record could
land: every check that had ended had passed (among them slack, power,
ir, routing, drc at 5,231 s and mutants at 5,365 s), and the timing
audits, levels, goals and record had not ended. It ran slower than the
release run's own top run (5,064 s), beside the landing checks' CI run
for its first 25 minutes. It gave no verdict, so the release bars are
not applied at the 1.0 GHz top.

At the 1.2 GHz top it has not been run: after the release run there was
room for one top-level run of 85 to 105 minutes before this record had
to land.

The comparison of the grades
----------------------------

Every figure comes from the release run. "Sign-off" names the report
``report.json`` of that level's run (``build/signoff/LEVEL/`` for the
1.0 GHz grade and ``build/grade_1200/signoff/LEVEL/`` for the 1.2 GHz
grade) and its figure; "own" names a project check of ``make own-checks``
(``doc/own_checks.rst``), whose lines the run printed.

================================== ============================= ======================== ===========================
figure                             report                        1.0 GHz grade            1.2 GHz grade
================================== ============================= ======================== ===========================
setup / hold slack, slice          sign-off ``setup_slack_ns``   +49.1 / +9.5 ps          +36.2 / +9.7 ps
                                   and ``hold_slack_ns``
setup / hold slack, top            sign-off, the same            +65.6 / +9.7 ps          +2.3 / +10.8 ps
worst setup path, top              sign-off ``slack`` items      ``axi_awvalid`` to       ``axi_wdata[96]`` to
                                                                 ``u_dma.issue_addr[5]``, ``u_dma.pending_data[96]``,
                                                                 func and vx_off SS       func and vx_off SS
flat setup / hold, worst case      own ``flat``                  +38.9 ps func SS /       -6.8 ps func SS (fails) /
                                   (``make own-flat``)           +5.6 ps func SS          +0.3 ps shift SS
Vt mix, slice: R / L / SL cells    own ``slvt``                  28,603 / 529 / 153       26,770 / 2,515 / 652
Vt mix, top: R / L / SL cells      own ``slvt``                  57,346 / 5,484 / 3,035   43,631 / 8,043 / 15,710
SLVT share, slice / top / overall  own ``slvt``                  0.5% / 4.6% / 2.0%       2.2% / 23.3% / 9.8%
cells placed, slice / top          sign-off ``placed_cells``     29,285 / 65,865          29,937 / 67,384
cell area, slice / top             sign-off ``cell_area_um2``    5,337.5 / 9,698.5 um2    5,388.6 / 9,834.4 um2
utilization, slice / top           sign-off ``utilisation_pct``  55.7% / 77.8%            56.0% / 77.9%
(macros counted at the top)
clock insertion, slice / top, SS   sign-off ``clock_latency_ns`` 253.0 / 620.1 ps         258.1 / 536.9 ps
clock skew, slice / top            sign-off ``clock_skew_ns``    39.0 / 19.6 ps           32.1 / 52.9 ps
skew over every clock pin, SS / FF own ``flat``                  47.5 / 32.9 ps           70.9 / 37.4 ps
peak power, a slice / whole block  sign-off ``power_mw``         32.6 / 169.8 mW          39.0 / 203.4 mW
idle standard-cell power           own ``power``                 1.3% of full load        1.5% of full load
static drop at peak, slice         sign-off ``ir_drop_pct``      0.141%                   0.168%
static drop at peak, top:          own ``ir``, from the top's    1.439% / 1.363% / 1.357% 1.721% / 1.629% / 1.622%
VDD_AO / VDD_VX / VSS              sign-off report
static drop at peak, summed:       own ``ir``                    1.439% / 1.504% / 1.498% 1.721% / 1.798% / 1.789%
VDD_AO / VDD_VX / VSS
decap cells (steps of strength),   final DEFs, DECAP cells       1,994 (13,872) /         1,394 (9,034) /
slice / top                                                      12,584 (89,882)          12,426 (89,360)
decap capacitance, slice / top     the steps at 0.62 fF          8.6 / 55.7 pF            5.6 / 55.4 pF
(estimate)
spare logic cells, slice / top     final DEFs, ``spare_*``       272 / 560, all free      272 / 560, all free
                                   less the ties
layout run time, both levels,      the layout logs' times        7 min 21 s               7 min 8 s
synthesis to merged GDS
sign-off run time, slice / top     sign-off, last check          1,599 / 5,064 s          1,556 / 6,048 s
================================== ============================= ======================== ===========================

The block holds four slices, so it has 20,560 decap cells in the
1.0 GHz grade and 18,002 in the 1.2 GHz grade. The 1.2 GHz top's
shorter insertion delay comes from its faster clock buffers (the grade's
Vt plan), and its larger skew at sign-off from the DMA engine's branch,
one buffer later (``g1200_route_17``). The 1.2 GHz top's run had the machine
to itself but for its first minute and clone A's own checks in its first
six; its timing audits took longer than the 1.0 GHz top's.

The project's own checks
------------------------

Clone A's own checks all passed at the 1.0 GHz grade. Clone B's
passed at the 1.2 GHz grade except the flat timing (``own-flat``), which
fails setup in func at SS by 6.8 ps, from the reset synchronizer
``u_por_sync`` to ``cmd_ready``, as in ``g1200_route_19``; it stays in
``signoff/pending`` (``own_flat_timing_1200``) with its cause, and it
makes the 1.2 GHz targets' status 1. Flat timing of both grades:

====== ====== ===================== =====================
mode   corner 1.0 GHz setup / hold  1.2 GHz setup / hold
====== ====== ===================== =====================
func   SS     +38.9 / +5.6 ps       -6.8 / +1.5 ps
func   FF     +250.4 / +7.6 ps      +121.4 / +9.7 ps
vx_off SS     +61.5 / +15.1 ps      +1.9 / +6.9 ps
vx_off FF     +249.4 / +10.1 ps     +122.7 / +10.8 ps
shift  SS     +182.8 / +5.7 ps      +112.6 / +0.3 ps
shift  FF     +407.2 / +9.5 ps      +266.5 / +9.7 ps
====== ====== ===================== =====================

The other own checks of both grades: the floorplan and scan targets
(longest chain 1,049 flops at the top and 1,010 in the slice, limit
1,050), scan shift through all 44 chains with ``vx_pwr_req`` high in
every shift cycle, no unknown output after reset or with VDD_VX off,
1,258 clamps on the shared enable with no slice output or lane input
bypassing one, the slice's utilization (55.3% and 55.6% of its 14,743
um2 core) and no plain channel between slices, the resets reaching only
their synchronizers, and the views (21 of 21 written at each grade, the
UPF the same as ``upf/yarrow_vmu.upf``). The timing read back from the
views in func at SS was +55.8 / +25.5 ps at 1.0 GHz and +4.2 / +7.7 ps
at 1.2 GHz. The slew check measures nothing, since no constraint file
limits the clock path's slew, and says so. ``make release-compare`` of
the 1.0 GHz grade (against Release 1.2) and of the 1.2 GHz grade
(against the 1.0 GHz grade, with the moved-pin case caught) passed at
both levels.

The views of the two grades (``build/yarrow_vmu/views`` and
``build/grade_1200/yarrow_vmu/views``) hold the same LEF and UPF, byte
for byte, and the LEF equals the one that the views step writes from
Release 1.2's top. The Liberty views have the same 1,747 pins and the
same arcs (9,826 tables in each func view, 6,874 in each vx_off view,
``scripts/lib_compare.py``), with other values and, for some arcs, table
sizes. The SDC views differ in the period, ``lite_clk`` and the 833 ps
bounds, and the GDS, netlists and SPEF are the two layouts' own. The
slice's LEF is the same file at both grades too. The views of each grade
have the bytes of those written from ``top_route_17`` and
``g1200_route_19``, the GDS aside.

Landing checks
--------------

A clean clone of commit a85a52a, which adds this record to the release
commit's tree with the make file's change of ae57b65, passed
``.ci/run``, 8 of 8, in 1,487 s, beside the locked files and beside the
1.0 GHz top's ``--release`` run. Its mutant draws caught 29 of 30 and
20 of 20 at the slice and 28 of 30 and 18 of 20 at the top, with lines
and branches at 100% and 98.7% at the slice and 100% and 99.7% at the
top. The surviving mutants are the slice's 6 and the top's 2, 11, 93 and
102 (``doc/verification.rst``, section Surviving mutants); mutant 2's
killing case joins the testbench's ordering run once its lock lifts
after this release.

Building this release
---------------------

A clean checkout of commit 1a84564, with the sign-off limits beside it
and an empty build folder, rebuilds and judges both grades. Release 1.2,
the frozen checks' reference, is built from the repository's own history,
so the clone must hold commit 32f84cf::

  git clone <repository> yarrow-vmu-2.0 && cd yarrow-vmu-2.0
  git checkout 1a84564
  make signoff SIGNOFF_JOBS=8 NUM_THREADS=8

On a machine with room for one top-level run at a time this takes about
five hours. Two clones can share the work as above.
