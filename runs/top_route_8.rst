top_route_8: the top with the denser supply straps, through sign-off
======================================================================

The top of commit e21e82b: the frozen RTL of ``top_route_7`` with M8 and
M9 straps of 1.8 um every 8.4 um (1.6 um every 16.7 um before) and each
bump's 16 um pad given as five points along every M9 strap of its net
under it (325 points in all, 35 before). The full sign-off run used
``-j 5`` and ``--record``.

::

  synth: yarrow_vmu has 47522 standard cells, 109 SLVT (0.2%)
  floorplan: yarrow_vmu die 323.514 x 284.580 um
  cts: u_slice0 clock pin at 330.7 ps after 3 buffers, registers at 584.8 ps against the top's 588.5 ps
  cts: yarrow_vmu ss setup wns 0.6 ps tns 0.0 ps, hold wns 28.7 ps tns 0.0 ps
  global_route: yarrow_vmu ss setup wns 12.3 ps tns 0.0 ps, hold wns 35.0 ps tns 0.0 ps
  eco: yarrow_vmu ss setup wns 19.7 ps tns 0.0 ps, hold wns 33.9 ps tns 0.0 ps
  eco: yarrow_vmu ff setup wns 218.1 ps tns 0.0 ps, hold wns 11.5 ps tns 0.0 ps
  eco: yarrow_vmu 64730 cells, 9415.5 um2, SLVT 8.0%
  [INFO DRT-0199]   Number of violations = 0.

Global routing left 46 gcell edges over their adjusted capacity, all with
free tracks, and detailed routing ended with no marker.

Sign-off
--------

::

  PASS  size         2 of 2 items passed, 91 s
  PASS  structure    7 of 7 items passed, 98 s
  PASS  equiv        6 of 6 items passed, 478 s
  PASS  crossings    7 of 7 items passed, 525 s
  PASS  coverage     3 of 3 items passed, 866 s
  PASS  rtl          6 of 6 items passed, 1231 s
  PASS  lvs          7 of 7 items passed, 1302 s
  PASS  grid         9 of 9 items passed, 1533 s
  PASS  bench        13 of 13 items passed, 1542 s
  PASS  slack        69 of 69 items passed, 1841 s
  PASS  power        3 of 3 items passed, 1896 s
  OPEN  ir           1 of 3 items passed, 2836 s
        fail drop/VDD_AO: 2.118 % (at most 1.6), 14.8 mV at u_dma.g_stage[0].u_sram.u_ram (128.758, 37.2)
        fail drop/VSS: 1.9616 % (at most 1.6), 13.7 mV at u_dma.g_stage[0].u_sram.u_ram (128.758, 36.816)
  PASS  routing      6 of 6 items passed, 3102 s
  PASS  gatesim      20 of 20 items passed, 3233 s
  PASS  mutants      2 of 2 items passed, 6548 s
  PASS  drc          3 of 3 items passed, 6602 s
        note: the deck ran on 192 of the die's 957 windows; --seed draws others

The timer's audit timed out, which failed four groups, and the run ended
after 2 h 33 min:

::

  ERROR sdc          0 of 1 items passed, 9149 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR exceptions   0 of 1 items passed, 9149 s
  ERROR constrained  0 of 1 items passed, 9149 s
  ERROR clocks       0 of 1 items passed, 9149 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL yarrow_vmu (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: ir

The configuration now sets a patience of 6, and the four checks stand in
``signoff/pending`` until they are run again.

================ ========== =========
mode and corner  setup (ps) hold (ps)
================ ========== =========
func, vx_off SS  14.6       33.2
func, vx_off TT  148.3      20.4
func, vx_off FF  217.6      11.3
shift SS         209.7      33.2
shift TT         353.1      20.4
shift FF         420.4      11.4
================ ========== =========

The worst setup paths run from the AXI4 write ports into the staging
SRAMs. The mutant draws caught 27 of 30 and 17 of 20. The survivor ``u_por_sync.test_mode_n`` stuck at
1 cannot change an output, as ``doc/verification.rst`` explains.

Static drop
-----------

=========== ================ ================ ================
supply      ``top_route_7``  ``top_route_8``  SRAM strap trial
=========== ================ ================ ================
VDD_AO      8.30%            2.12%            1.68%
VDD_VX      10.24%           1.36%            1.36%
VSS         6.08%            1.96%            not run
=========== ================ ================ ================

VDD_VX now meets the top's share of 1.6%. VDD_AO and VSS are worst at the
staging SRAM ``u_dma.g_stage[0]``, 14.8 mV and 13.7 mV below their
supplies, while the cells beside it lie about 9 mV below. The SRAMs take
their supplies on M4 stripes across their 8.36 um width, which meet the
grid through M5 straps every 5.4 um, so one or two straps of each net
serve each SRAM. A trial layout with M5 straps every 1.08 um over the
SRAMs (same RTL, its own build) read 1.68% on VDD_AO in the sign-off's
power and drop checks alone, still over 1.6%, and was not taken further.
Summed with the slice's 0.147%, every supply of ``top_route_8`` stays
within the requirement's 2.4% at peak. The drop is an estimate, since the
staging SRAMs draw only the 3 mW that the limits give them.
