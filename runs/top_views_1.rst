top_views_1: the hand-off views of the top, and the figures that the integration notes need
===========================================================================================

The first runs of ``make views``, on a copy of the routed databases of
``top_route_8`` and ``slice_route_3`` (commit e21e82b) in a build folder of
its own, with four threads. The same copy then went through three of the
project's own checks for figures that the integration notes give and no
record had: the flat skew and insertion delay (func, SS and FF), the scan
shift of the top and the idle power.

Supply pins of the LEF
----------------------

``write_abstract_lef`` gave VDD_AO, VDD_VX and VSS as pins, but the grid
stage makes pins of every strap and rail end that meets the die edge. The
M8 straps only came out as 40 nm stubs where they end at the left and right
edges, with M1, M2, M6 and M7 stubs beside them. The chip reaches the
supplies on M8 and M9 alone, so ``flow/views_lef.tcl`` rebuilds each supply
pin from the whole M8 and M9 straps of its net before the LEF is written.

========= ======================================= ==========================
net       shapes as written by the command         shapes in the views
========= ======================================= ==========================
VDD_AO    M9 39, M8 68, M6 12, M2 130, M1 130     M9 39, M8 34
VDD_VX    M9 38, M8 68, M7 48                     M9 38, M8 34
VSS       M9 38, M8 66, M7 48, M6 14, M2 132,     M9 38, M8 33
          M1 132
========= ======================================= ==========================

Views
-----

From an empty views folder the target took 130 s and, in a second
clean run, 143 s, with other jobs on the machine (load 13 to 18 on 15
cores). Each Liberty session took 10 to 22 s, the GDS check 14 s, and a
run that rebuilt nothing and ran the checks alone 24 s. Every check
passed:

::

  views: PASS func ss setup WNS 19.7 ps, hold WNS 33.9 ps on the views
  views: PASS shift ss setup WNS 203.8 ps, hold WNS 33.9 ps on the views
  views: PASS lef: signal pins by edge and layer {south M7} 244 {south M5} 312 {north M7} 511 {north M5} 680 (0 off their edge or layer )
  views: PASS lef: supply pin VDD_AO POWER with straps M9 39 M8 34
  views: PASS lib ss vx_off: 0 of 706 lane, command and slice scan ports with arcs, 0 expected
  views: PASS lib func: clock to output 778.0 ps SS, 546.0 ps TT, 415.2 ps FF
  views: PASS lib vx_off: clock to output 769.3 ps SS, 539.5 ps TT, 409.9 ps FF
  views: PASS spef ff against ss: the same nets, 0 totals differ, by at most 0.0000 %
  views: PASS gds: outline 0.000 -0.023 323.514 284.603 against a die of 323.514 x 284.580 um

The SDCs read back on the views' netlist and SS SPEF give the flow's own
final figures (setup +19.7 ps, hold +33.9 ps at SS in func). The three
SPEF files have the same nets and totals, but 21 lines (TT) and 123 lines
(FF) differ from SS in the last digits, inside the networks of a few
``scan_en`` tree nets, since the extraction does not repeat exactly.

Two findings came with the views. Twelve BUFx2 cells (``_081452_`` to
``_081463_``) have no output net. Synthesis drove ``scan_out[32]`` to
``[43]`` through them from a tie cell, and the scan stage joined those
ports to the chains, which left the buffers hanging. The supply straps and
their vias reach 23 nm past the north and south edges of the die
(9 nm for the M9 pins).

Own checks on the same copy
---------------------------

The flat check read the flow's ``final.spef`` of each level, where
``top_route_8``'s own checks read the sign-off run's parasitics:

::

  flat: FAIL func ss setup WNS -3.4 ps, extracted wires
  flat: note func ss register-to-register setup WNS 35.7 ps, u_slice0/u_arbiter.stall_bank[0]$_SDFF_PP0_/QN to u_slice0/g_bank[2].u_bank.u_sram.u_ram/wd_in[0]
  flat: PASS func ss skew of clk 53.3 ps over 44557 registers (u_dma.g_answer[0].u_fifo.entries[37]$_DFFE_PP_/CLK at 559.1, u_slice1/g_queue[7].u_queue.g_slot[6].data[17]$_DFF_P_/CLK at 612.3), limit 100 ps, extracted wires
  flat: PASS func ff skew of clk 31.5 ps over 44557 registers (u_csr.perf_stores[27]$_SDFF_PP0_/CLK at 309.2, u_slice1/g_queue[7].u_queue.g_slot[6].word[5]$_DFF_P_/CLK at 340.7), limit 100 ps, extracted wires
  flat: PASS func ss skew of lite_clk 1.3 ps over 53 registers (u_csr.rdata[13]$_SDFFE_PP0P_/CLK at 569.9, u_csr.bvalid$_SDFFE_PP0P_/CLK at 571.2), limit 100 ps, extracted wires
  scan: yarrow_vmu 44 of 44 chains traced, 1009 to 1022 flops, 1118 shift cycles
  scan: PASS yarrow_vmu vx_pwr_req high in 1118 of 1118 shift cycles
  power: note parked 0.8550 mW and full load 64.4872 mW of standard cells at TT, extracted wires
  power: PASS idle standard-cell power 1.3% of full load, limit 15%

================================ ======================= ======================
figure                           ``top_route_8`` (own)   ``top_views_1``
================================ ======================= ======================
flat setup WNS, func SS          -1.1 ps                 -3.4 ps
flat register-to-register, SS    49.8 ps                 35.7 ps
skew, SS / FF                    51.3 / 29.3 ps          53.3 / 31.5 ps
idle standard-cell power         1.3%                    1.3%
================================ ======================= ======================

All 44 chains of the top shifted. At full load the flat top drew 121.3 mW
at TT, 56.8 mW of it in the SRAMs by their views, and parked with the rail
on 3.18 mW, 2.32 mW of it SRAM leakage by their views.

Not run here: the flat check in vx_off and shift, hold of the read-back
views at FF, and the scan shift of the slice alone.
