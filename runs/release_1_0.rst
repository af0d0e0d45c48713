release_1_0: the full sign-off run of Release 1.0
=================================================

Release 1.0 is commit 4e96b57. The figures below come from the slice at
commit 7f504a5 and the top at commit 4c1c969, and the commits after them
up to 4e96b57 change documents only.

``make signoff`` from a clean clone with an empty build folder, with
``SIGNOFF_FLAGS=--record``, ``SIGNOFF_JOBS=8`` and ``NUM_THREADS=8``. It
built both levels from the RTL, judged each with the sign-off command,
wrote the top's hand-off views and ran the project's own checks.

The clone started at commit 7f504a5. Its slice passed. Its top
(``top_route_9``) failed the reset crossing check, because timing repair
had merged one synchronizer's bypass gates into the logic behind them,
and the top's run was stopped about 15 minutes in. Commit 4c1c969 keeps
those gates through repair. It changes one setting of the top and no
input of the slice, so the slice's run stands for it. The clone was then
brought to 4c1c969, and the rest of ``make signoff`` ran there: the top
from its floorplan (``top_route_10``) through its sign-off, the views and
the own checks. The top's run took 91 minutes, the slice's 28.

::

  SIGNOFF PASS vmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS yarrow_vmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  views: PASS 21 of 21 views written

Both levels
-----------

====================================== ======================== ==========================
figure                                 ``vmu_slice``            ``yarrow_vmu``
====================================== ======================== ==========================
cells after synthesis (ceiling)        21,307 (48,000)          47,777 (96,000)
outline (goal)                         15,272 um2 (15,350)      92,066 um2 (92,500)
cells placed, cell area                29,281, 5,308.5 um2      65,121, 9,460.6 um2
setup slack, SS (func, vx_off)         +53.6 ps                 +46.1 ps
setup slack, SS, shift                                          +183.6 ps
hold slack, FF                         +9.4 ps                  +9.6 ps
static drop at peak (share)            0.147% (0.8%)            1.43% VDD_AO, 1.36% VDD_VX,
                                                                1.36% VSS (1.6%)
power at peak, sign-off                32.6 mW                  168.6 mW
lines / branches covered               100% / 98.7%             99.6% / 98.0%
mutants caught, all / control          29 of 30 / 18 of 20      27 of 30 / 17 of 20
DRC, LVS                               pass, pass               pass, pass
====================================== ======================== ==========================

The top's timer audit finished at patience 6, and the clocks, sdc,
exceptions and constrained checks passed 79 minutes into the run
(``top_audit_1``). The top's surviving mutants were numbers 10
(``read_active && req_fire`` inverted in ``u_dma.credit_take``), 11
(``u_por_sync.test_mode_n`` stuck at 1, equivalent), 23, 93, 101 and
107. Those other than 11 have no bench case that kills them yet
(``doc/verification.rst``).

The project's own checks
------------------------

All passed. The summed drop at peak, slice and top, is 1.43% on VDD_AO,
1.51% on VDD_VX and 1.50% on VSS against 2.4% (1.79%, 1.89% and 1.87% at
1.25 times peak against 3%). The flat timing of both levels, with the
port budgets counted from the mean clock arrival of every register of
both levels, and the twenty worst endpoints of each session:

====== ====== =========================== ===========================
mode   corner setup, worst to 20th (ps)   hold, worst to 20th (ps)
====== ====== =========================== ===========================
func   SS     30.6 to 54.6                32.9 to 37.4
func   FF     216.7 to 246.1              10.4 to 10.8
vx_off SS     45.9 to 75.2                32.9 to 44.2
vx_off FF     225.1 to 254.6              5.2 to 13.4
shift  SS     183.5 to 249.4              32.9 to 37.4
shift  FF     395.0 to 607.3              10.4 to 10.8
====== ====== =========================== ===========================

The worst setup endpoints in func at SS are the staging SRAMs' read
enables, from ``axi_rready`` (30.6 and 35.3 ps), then ``axi_arvalid`` and
``axi_awlen`` into DMA registers (44.8 to 47.4 ps), then the slices' bank
write data (49.8 ps). The skew across the hierarchy is 79.9 ps at SS and
48.0 ps at FF against 100 ps; ``u_slice2``'s clock pin is reached 31 ps
after the other three slices' (``cts: u_slice2 clock pin at 373.5 ps
after 4 buffers``). Scan shifts through all 44 chains, with
``vx_pwr_req`` high in 1,130 of 1,130 cycles.

Release bars
------------

``signoff run --release`` at the slice, at commit 4c1c969 beside the
top's run, passed: ``SIGNOFF PASS vmu_slice: 29 passed`` in 38 minutes,
its record check comparing 22 figures with ``runs/signoff.csv``. At the
top, a first ``--release`` run beside the full run was stopped after 34
minutes, when the machine's free memory fell under 4 GB, to keep the
full run safe. It had passed size, structure, design, crossings, lvs,
placement, equiv, grid and power by then. A second one, run alone once
the full run had ended, passed in 68 minutes with its record check
comparing 23 figures with ``runs/signoff.csv``:

::

  SIGNOFF PASS vmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS yarrow_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Landing checks
--------------

A clean clone of commit 7f504a5 passed ``.ci/run`` (6 of 6) in 19 minutes
18 s beside the full run, and one of commit 47038b9, whose changes since
are a setting of the top and documents, in 20 minutes 49 s beside the
top's ``--release`` run at a lower priority.

Building this release
---------------------

A clean checkout of commit 4e96b57 rebuilds Release 1.0. The build folder
must be empty, and the sign-off limits must stand beside the checkout as
for any run::

  git clone <repository> yarrow-vmu-1.0 && cd yarrow-vmu-1.0
  git checkout 4e96b57
  make signoff SIGNOFF_JOBS=8 NUM_THREADS=8
