top_route_7: the top of the frozen RTL, and its static drop
=============================================================

The top of commit c776290: the frozen RTL (reset bypass and clamp enable
of kept cells), synthesis for fewest cells with the full-adder cell
barred, pins 1 um inside the arm's ends, and the grid of the earlier runs
(M8 and M9 straps of 1.6 um at 16.7 um pitch, one source point a bump).

::

  synth: yarrow_vmu has 47522 standard cells, 109 SLVT (0.2%)
  floorplan: yarrow_vmu die 323.514 x 284.580 um
  cts: u_slice0 clock pin at 333.7 ps after 3 buffers, registers at 587.8 ps against the top's 569.3 ps
  global_route: yarrow_vmu ss setup wns -1.2 ps tns -2.4 ps, hold wns 35.4 ps tns 0.0 ps
  eco: yarrow_vmu ss setup wns 8.1 ps tns 0.0 ps, hold wns 32.8 ps tns 0.0 ps
  eco: yarrow_vmu ff setup wns 209.5 ps tns 0.0 ps, hold wns 10.5 ps tns 0.0 ps
  eco: yarrow_vmu 64470 cells, 9389.0 um2, SLVT 8.3%
  [INFO DRT-0199]   Number of violations = 0.

The full sign-off run (``-j 5``) was stopped after an hour, once the drop
was known, with the DRC deck, the mutant draws and the level check still
running. Every group that had ended passed, but for the static drop and
two pending rows with nothing left under them:

::

  PASS  size         2 of 2 items passed, 82 s
  PASS  structure    7 of 7 items passed, 90 s
  PASS  crossings    7 of 7 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 1009 s
  PASS  rtl          6 of 6 items passed, 1330 s
  PASS  lvs          7 of 7 items passed, 1431 s
  PASS  coverage     3 of 3 items passed, 1440 s
  PASS  grid         9 of 9 items passed, 1861 s
  PASS  slack        69 of 69 items passed, 1998 s
  PASS  bench        13 of 13 items passed, 2076 s
  FAIL  power        3 of 4 items passed, 2574 s
        fail pending/*: nothing fails under the pending row yarrow_vmu:power: remove the row
  PASS  routing      6 of 6 items passed, 3713 s
  FAIL  gatesim      20 of 21 items passed, 3730 s
        fail pending/*: nothing fails under the pending row yarrow_vmu:gatesim: remove the row
  OPEN  ir           0 of 3 items passed, 3734 s
        fail drop/VDD_AO: 8.303 % (at most 1.6), 58.1 mV at u_dma.g_stage[0].u_sram.u_ram (128.758, 37.2)
        fail drop/VDD_VX: 10.24 % (at most 1.6), 71.7 mV at u_slice3 (261.747, 62.296)
        fail drop/VSS: 6.0813 % (at most 1.6), 42.6 mV at u_dma.g_stage[0].u_sram.u_ram (128.758, 36.816)

The crossing check, which failed the resets in vx_off before the bypass
change, passed in every mode. The netlist simulations and the power
check, which the bench's AXI4 ID fault had stopped before, passed.

The drop is the grid's. The four slices draw 130 mW from VDD_VX, each as
one load at its pins, and the average drop on VDD_VX was 58 mV, so it is
spread over the whole path rather than at one hot spot. Each bump was one
point on a 1.6 um M9 strap, and M9 is thin. M8 and M9 carry no signals at
the top, so ``top_route_8`` puts their straps as close as the rules allow
(1.8 um at 8.4 um pitch, against a width limit of 2 um and a spacing of
1 um) and gives each bump's 16 um pad five points along every strap of
its net under it.
