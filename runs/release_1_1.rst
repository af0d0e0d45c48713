release_1_1: the full sign-off run of Release 1.1
=================================================

Release 1.1 is commit 32f84cf. ``make signoff`` ran once from a clean
clone of that commit with an empty build folder, with
``SIGNOFF_FLAGS=--record``, ``SIGNOFF_JOBS=8`` and ``NUM_THREADS=8``, from
start to end on that one commit. It built both levels from the RTL,
judged each with the sign-off command, wrote the top's hand-off views and
ran the project's own checks. An earlier start on commit 293dbf0 was
stopped 11 minutes in, during the slice's sign-off, because the idle
power check was then changed to count the decap's leakage; nothing of it
is used here. The run took 128 minutes, the slice's part about 28.

::

  SIGNOFF PASS vmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS yarrow_vmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  views: PASS 21 of 21 views written

Both levels
-----------

====================================== ======================== ==========================
figure                                 ``vmu_slice``            ``yarrow_vmu``
====================================== ======================== ==========================
cells after synthesis (ceiling)        21,307 (48,000)          49,322 (96,000)
outline (goal)                         15,272 um2 (15,350)      92,066 um2 (92,500)
cells placed, cell area                29,285, 5,337.5 um2      66,864, 9,633.9 um2
spare cells                            306 in 17 groups         630 in 35 groups
decap cells, estimated capacitance     1,994, 8.6 pF            12,942, 58.2 pF
setup slack, SS (func, vx_off)         +49.1 ps                 +37.6 ps
setup slack, SS, shift                                          +170.0 ps
hold slack, FF                         +9.5 ps                  +10.0 ps
static drop at peak (share)            0.141% (0.8%)            1.43% VDD_AO, 1.36% VDD_VX,
                                                                1.36% VSS (1.6%)
power at peak, sign-off                32.6 mW                  169.3 mW
lines / branches covered               100% / 98.7%             99.6% / 98.1%
mutants caught, all / control          29 of 30 / 20 of 20      29 of 30 / 18 of 20
DRC, LVS                               pass, pass               pass, pass
outputs that drive nothing             0 (final stage)          0 (final stage)
GDS shapes past the outline            none                     none
====================================== ======================== ==========================

The slice's four clock pins were reached at 404.3 to 405.8 ps after the
tree (``cts: u_slice1 clock pin at 404.3 ps after 7 buffers``), its banks
at 305.8 to 315.5 ps against an aim of 307.2 ps, and the staging SRAMs at
341.5 to 353.1 ps against the top registers' mean of 359.3 ps. The
surviving mutants were the slice's 6 (``|skid_valid`` in the logic of
``idle``) and the top's 11, 93 and 101, whose arguments are in
``doc/verification.rst``.

The project's own checks
------------------------

All passed. The summed drop at peak, slice and top, is 1.43% on VDD_AO,
1.50% on VDD_VX and 1.50% on VSS against 2.4% (1.79%, 1.88% and 1.87% at
1.25 times peak against 3%). Idle standard-cell power is 1.2% of full
load at TT, with 0.0076 mW of estimated decap leakage (20,918 cells) in
both activities. The SLVT share is 0.5% in the slice, 8.3% in the top and
3.3% overall, the slice's utilization 55.3% of its 14,743 um2 core, and
scan shifts through all 44 chains with ``vx_pwr_req`` high in 1,143 of
1,143 cycles. Flat timing of both levels, with the port budgets counted
from the mean clock arrival of every register of both levels:

====== ====== ============= ============ ====================================
mode   corner setup (ps)    hold (ps)    skew, every clock pin / flops (ps)
====== ====== ============= ============ ====================================
func   SS     47.3          29.9         44.1 / 44.1
func   FF     244.3         9.5          33.0 / 28.5
vx_off SS     37.3          31.3
vx_off FF     241.2         10.0
shift  SS     170.0         23.2
shift  FF     393.9         5.1
====== ====== ============= ============ ====================================

The worst setup endpoint in func at SS is now ``axi_awlen[3]`` into a
DMA burst counter (47.3 ps). No path from ``axi_rready`` ends at an SRAM
pin; at FF its paths end at the output buffer's registers (244.3 ps). The
views' GDS check finds every shape of both levels inside its outline::

  views: PASS gds yarrow_vmu: every shape inside the die 0.000 0.000 323.514 284.580
  views: PASS gds vmu_slice: every shape inside the die 0.000 0.000 123.498 123.660

Release bars
------------

``signoff run --release`` ran at each level on the databases of this run,
each with its own ``--out``. At the slice it ran beside the top's part of
the full run and passed, its record check comparing 22 figures with
``runs/signoff.csv``::

  SIGNOFF PASS vmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the top it ran once the full run had written the top's figures, beside
its views and own checks, and passed in 73 minutes, its record check
comparing 23 figures with ``runs/signoff.csv``. A first start beside the
top's sign-off in the full run was stopped after 17 minutes, when the
machine's free memory fell under 3 GB, to keep the full run safe::

  SIGNOFF PASS yarrow_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Landing checks
--------------

Clean clones of commit 293dbf0 (the release's design, before the idle
power check counted decap) and of 78e9c9d (the release and its recorded
figures) passed ``.ci/run``, 6 of 6, in about 17 and 18 minutes, each
beside a sign-off run.

Building this release
---------------------

A clean checkout of commit 32f84cf rebuilds Release 1.1 with the
sign-off limits beside it and an empty build folder::

  git clone <repository> yarrow-vmu-1.1 && cd yarrow-vmu-1.1
  git checkout 32f84cf
  make signoff SIGNOFF_JOBS=8 NUM_THREADS=8
