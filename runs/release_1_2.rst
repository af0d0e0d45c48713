release_1_2: the full sign-off run of Release 1.2
=================================================

Release 1.2 is commit 1abb1ad. ``make signoff`` ran once from a clean
clone of that commit with an empty build folder, with
``SIGNOFF_FLAGS=--record``, ``SIGNOFF_JOBS=8`` and ``NUM_THREADS=8``, from
start to end on that one commit. It rebuilt Release 1.1 from commit
32f84cf with that commit's own make (the base), made the metal-only
change on the base's routed and filled top from ``eco/release_1_2.txt``,
compared the GDS of base and release, judged both levels with the
sign-off command, wrote the top's hand-off views and ran the project's
own checks. An earlier start on commit 627eef4 was stopped 30 minutes
in, during the slice's sign-off, because three cases from the design
review were then added to the testbench; nothing of it is used here,
but it had built the same base and release layouts. The run took
136 minutes (8,136 s): the base and
the change about 15, the slice's sign-off about 27, the top's 86, and
the views and own checks 8.

::

  SIGNOFF PASS vmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS yarrow_vmu: 30 passed; not applicable: antenna, rebuilt, faults, record
  views: PASS 21 of 21 views written
  make signoff rc 0 8136 s

The base
--------

The base equals Release 1.1. The DEF, netlist and SPEF of both levels and
both synthesized netlists have the same bytes as those of ``release_1_1``,
and ``scripts/gds_compare.py`` finds no layer of either GDS that differs
(the files differ only in the dates of their records). The final stage
printed the same figures::

  final: vmu_slice ss setup wns 44.8 ps tns 0.0 ps, hold wns 36.5 ps tns 0.0 ps
  final: yarrow_vmu ss setup wns 37.1 ps tns 0.0 ps, hold wns 31.6 ps tns 0.0 ps
  final: yarrow_vmu ff setup wns 240.5 ps tns 0.0 ps, hold wns 10.2 ps tns 0.0 ps

The slice's sign-off gave the layout figures of ``release_1_1`` exactly
(setup +49.1 ps, hold +9.5 ps, 5,337.5 um2 of cells, 21,307 synthesized
cells). Its bench figures moved, since the bench now draws its random
stimulus from its own generator (``bench_mt_loads_per_100_cycles`` 336 to
334, ``bench_cycles`` 6,063 to 6,049), and with them the power of its
workload (32.58 to 32.63 mW).

The metal-only change
---------------------

The stage took four spare cells, all from the register port's group
``csr1`` at the south end of the vertical arm, and moved three inputs::

  eco: spare spare_csr1_NOR2x1_8 (NOR2x1_ASAP7_75t_R) from group csr1 at (174.9, 11.5) um, 10.1 um from _060864_: A=net793 B=_024336_ Y=eco_write_0x04_0x0c
  eco: spare spare_csr1_AOI21x1_10 (AOI21x1_ASAP7_75t_R) from group csr1 at (175.6, 11.2) um, 9.6 um from _060864_: A1=_024342_ A2=eco_write_0x04_0x0c B=_024344_ Y=eco_write_refused
  eco: move _060864_/A2 from _024347_ to eco_write_refused
  eco: spare spare_csr1_AO22x1_14 (AO22x1_ASAP7_75t_R) from group csr1 at (177.6, 11.5) um, 11.0 um from _060913_: A1=_024396_ A2=_024394_ Y=eco_read_bit0
  eco: move _060913_/A1 from _024396_ to eco_read_bit0
  eco: spare spare_csr1_NAND2x1_6 (NAND2x1_ASAP7_75t_R) from group csr1 at (174.3, 10.9) um, 2.6 um from _060923_: A=_024405_ B=_024394_ Y=eco_read_bit1
  eco: move _060923_/B2 from _024406_ to eco_read_bit1
  eco: 14 nets rerouted: _024336_ _024342_ _024344_ _024347_ _024394_ _024396_ _024405_ _024406_ eco_read_bit0 eco_read_bit1 eco_write_0x04_0x0c eco_write_refused net793 spare_csr1_tie_low
  unloaded: PASS 0 of 66333 outputs drive nothing; allowed 1 on _060863_ Y (...), 1 on _060922_ Y (...), 11 on FAx1_ASAP7_75t_* CON (...)

The router routed the 14 nets with no violation. Two inverters are left
without a load, the old decode's ``_060863_`` and the old read data bit
1's ``_060922_``, named with their reasons in the change list.

============================ ===================== =====================
spare logic cells free       Release 1.1           Release 1.2
============================ ===================== =====================
top, group ``csr1``          16                    12 (NOR2, AOI21, AO22 and NAND2 used)
top, all 35 groups           560                   556
slice, all 17 groups         272                   272
============================ ===================== =====================

Each group also holds a TIELO and a TIEHI, which are not counted above.
The sign-off command's frozen check compared the release's top with the
base's final DEF::

  PASS  frozen       7 of 7 items passed
  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

``make release-compare`` found no layer of the slice that differs, and at
the top only M1 to M6 and V1 to V5, all within (171.2, 1.4) to
(177.8, 19.5) um. The changed paths, one corner a session
(``eco_paths.txt``):

=============================== ================ ===================== =====================
path                            check            base (Release 1.1)    Release 1.2
=============================== ================ ===================== =====================
``csr_awaddr`` to B flops       setup SS / FF    +582.7 / +820.9 ps    +584.5 / +824.5 ps
``csr_awaddr`` to B flops       hold SS / FF     +54.4 / +18.6 ps      +70.3 / +23.8 ps
``csr_araddr`` to R flops       setup SS / FF    +375.9 / +713.5 ps    +376.2 / +713.7 ps
``csr_araddr`` to R flops       hold SS / FF     +63.8 / +22.3 ps      +63.8 / +22.2 ps
``csr_araddr`` to R data [1:0]  setup SS / FF    +484.3 / +761.8 ps    +430.8 / +736.7 ps
``csr_araddr`` to R data [1:0]  hold SS / FF     +96.4 / +42.3 ps      +70.9 / +29.8 ps
=============================== ================ ===================== =====================

No path missed, so the change list needed no second attempt.

Both levels
-----------

====================================== ======================== ==========================
figure                                 ``vmu_slice``            ``yarrow_vmu``
====================================== ======================== ==========================
cells after synthesis (ceiling)        21,307 (48,000)          49,017 (96,000), note 1
outline (goal)                         15,272 um2 (15,350)      92,066 um2 (92,500)
cells placed, cell area                29,285, 5,337.5 um2      66,864, 9,633.9 um2
setup slack, SS (func, vx_off)         +49.1 ps                 +37.6 ps
setup slack, SS, shift                                          +170.1 ps
hold slack, FF                         +9.5 ps                  +9.9 ps
static drop at peak (share)            0.141% (0.8%)            1.43% VDD_AO, 1.36% VDD_VX,
                                                                1.36% VSS (1.6%)
power at peak, sign-off                32.6 mW                  169.6 mW
lines / branches covered               100% / 98.7%             100% / 99.7%
mutants caught, all / control          29 of 30 / 20 of 20      29 of 30 / 18 of 20
frozen: added, removed, resized,       not judged               0, 0, 0, 0, 14
moved cells, rerouted nets
DRC, LVS                               pass, pass               pass, pass
====================================== ======================== ==========================

Note 1: the synthesis of the changed RTL, which the top's equiv and size
checks read. The layout's netlist comes from the synthesis of Release
1.1 (49,322 cells). The equiv and rtl checks proved the changed layout
against the changed synthesis and RTL (6 of 6 items each), so the four
spare cells carry the new answers.

The top's worst setup path is ``axi_awlen[3]`` into a DMA burst counter
(func SS) as in Release 1.1, and its worst hold ``csr_awvalid`` into
``u_csr.bresp[0]`` in shift mode at FF, 9.9 ps, where Release 1.1 read
10.0 ps. The surviving mutants are the slice's 6 and the top's 11, 93
and 101, as in Release 1.1.

The project's own checks
------------------------

All passed. The summed drop at peak is 1.43% on VDD_AO, 1.50% on VDD_VX
and 1.50% on VSS against 2.4%, idle standard-cell power 1.2% of full
load at TT, the SLVT share 0.5%, 8.3% and 3.3%, the slice's utilization
55.3%, and scan shifts through all 44 chains. Flat timing of both
levels:

====== ====== ============= ============ ====================================
mode   corner setup (ps)    hold (ps)    skew, every clock pin / flops (ps)
====== ====== ============= ============ ====================================
func   SS     47.9          30.5         44.0 / 44.0
func   FF     244.0         9.5          33.0 / 28.5
vx_off SS     37.3          31.3
vx_off FF     241.2         10.0
shift  SS     170.1         24.5
shift  FF     393.9         4.2
====== ====== ============= ============ ====================================

The worst flat hold is now ``csr_awvalid`` into ``u_csr.bresp[1]`` in
shift mode at FF, 4.2 ps, where Release 1.1's worst was 5.1 ps. The
change put the spare AOI21's output on the other input of the AO33
that this path passes, which changes its delay from ``csr_awvalid``.
The views' check of the netlist names the two inverters that the change
left without a load among the 569 drivers without one (571 in
``top_views_3``, less the four spare outputs now used, plus these two).

Release bars
------------

``signoff run --release`` ran at each level on the databases of this run,
each with its own ``--out``. At the slice it ran beside the top's part of
the full run and passed in 41 minutes, its record check comparing 22
figures with ``runs/signoff.csv``::

  SIGNOFF PASS vmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the top it started once the full run had written the top's figures,
beside the full run's views and own checks and two DRC seeds, and
passed in 86 minutes, its record check comparing 23 figures with
``runs/signoff.csv``::

  SIGNOFF PASS yarrow_vmu: 31 passed; not applicable: antenna, rebuilt, faults

Landing checks
--------------

A clean clone of commit 1abb1ad passed ``.ci/run``, 6 of 6, in 1,058 s,
beside this run. Its mutant draws caught 29 of 30 and 20 of 20 at the
slice and 29 of 30 and 18 of 20 at the top. A clean clone of commit
7441768, which adds this record and the testbench's case of a read
offered while R is held, passed 6 of 6 in 1,154 s with the same figures
(lines and branches 100% and 99.7% at the top, 100% and 98.7% at the
slice).

Building this release
---------------------

A clean checkout of commit 1abb1ad rebuilds Release 1.2 with the
sign-off limits beside it and an empty build folder. The base is taken
from the repository's own history, so the clone must hold commit
32f84cf::

  git clone <repository> yarrow-vmu-1.2 && cd yarrow-vmu-1.2
  git checkout 1abb1ad
  make signoff SIGNOFF_JOBS=8 NUM_THREADS=8
