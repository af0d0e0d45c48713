top_views_2: the hand-off views of the release layout
=====================================================

We ran ``make views NUM_THREADS=4`` on copies of the routed databases of
``top_route_10`` (commit 4c1c969) and of the slice of ``slice_route_3``,
in a build folder of their own. Their ``final.def``, ``final.v`` and
``final.spef`` are the same files that the release sign-off run
``release_1_0`` reads. On the same copy we then ran four of the project's
own checks for the figures of the integration notes, each with an output
folder of its own under the build folder: the flat timing and skew, the
scan shift of the top and the idle power.

Views
-----

From an empty views folder the target took 145 s (262 s of CPU), with
other jobs on the machine. Every check passed, among them:

::

  views: PASS func ss setup WNS 42.9 ps, hold WNS 33.6 ps on the views
  views: PASS shift ss setup WNS 176.0 ps, hold WNS 33.6 ps on the views
  views: note func 30 drivers without a net or a load, such as _079829_/CON _079884_/CON _079894_/CON
  views: PASS lef: signal pins by edge and layer {south M7} 235 {south M5} 321 {north M5} 677 {north M7} 514 (0 off their edge or layer )
  views: PASS lef: supply pin VDD_AO POWER with straps M9 39 M8 34
  views: note lef: pin shapes reach 0.009 um past the outline
  views: PASS lib ss vx_off: 0 of 706 lane, command and slice scan ports with arcs, 0 expected
  views: PASS lib func: clock to output 799.5 ps SS, 559.0 ps TT, 424.1 ps FF
  views: PASS lib vx_off: clock to output 790.2 ps SS, 552.1 ps TT, 418.5 ps FF
  views: PASS spef ff against ss: the same nets, 0 totals differ, by at most 0.0000 %
  views: PASS gds: outline 0.000 -0.023 323.514 284.603 against a die of 323.514 x 284.580 um

The 30 drivers without a load are unused carry outputs of full adders.
The pins moved a little between the layers of each edge (north 677 on M5
and 514 on M7, south 321 and 235), and the totals stay 1,191 and 556.
``clk`` now enters at x = 157.776 um. The SDCs count the port budgets of
``clk`` in func and vx_off from ``u_burst.rsp_data_q[193]``. The TT and
FF SPEF files differ from SS in 98 and 102 lines, all in the last digits
and all inside eight nets, two clock tree nets and a ``scan_en`` tree net
among them.

Own checks on the same copy
---------------------------

The flat check in func read the flow's ``final.spef`` of each level in
26 s, and again the extraction of ``release_1_0`` in 29 s. vx_off and
shift on the flow's parasitics took 44 s and passed at both corners.

::

  flat: PASS func ss setup WNS 26.5 ps, extracted wires
  flat: path func ss setup 26.5 ps, axi_rready to u_dma.g_stage[0].u_sram.u_ram/ren_in
  flat: PASS func ss skew of clk 82.2 ps over 44710 registers (u_dma.head_be[9]$_SDFFE_PP0P_/CLK at 571.9, u_slice2/g_queue[7].u_queue.g_slot[6].data[17]$_DFF_P_/CLK at 654.1), limit 100 ps, extracted wires
  flat: PASS func ff skew of clk 49.5 ps over 44710 registers (u_csr.event_loads[1]$_SDFF_PP0_/CLK at 313.1, u_slice2/g_queue[7].u_queue.g_slot[6].word[5]$_DFF_P_/CLK at 362.7), limit 100 ps, extracted wires
  flat: PASS func ss skew of lite_clk 1.7 ps over 53 registers (u_csr.irq_clear_pulse$_SDFF_PP0_/CLK at 584.2, u_csr.rdata[31]$_SDFFE_PP0P_/CLK at 585.8), limit 100 ps, extracted wires
  scan: yarrow_vmu 44 of 44 chains traced, 1009 to 1034 flops, 1130 shift cycles
  scan: PASS yarrow_vmu vx_pwr_req high in 1130 of 1130 shift cycles
  power: note parked 0.8038 mW and full load 64.8746 mW of standard cells at TT, extracted wires
  power: PASS idle standard-cell power 1.2% of full load, limit 15%

The scan shift took 14 s and the idle power 127 s. The top's twelve
chains now hold 1,034 flops each, so none of them inverts. The flat
setup into the staging SRAMs passes, since the AXI4 W beat is registered
in the DMA engine, and the worst port path is now ``axi_rready`` into the
SRAMs' read enables.

================================ ====================== ======================
figure                           ``top_views_1``        ``top_views_2``
================================ ====================== ======================
clock to output, func SS/TT/FF   778.0/546.0/415.2 ps   799.5/559.0/424.1 ps
views' setup WNS, func SS        19.7 ps                42.9 ps
flat setup WNS, func SS          -3.4 ps                26.5 ps
flat setup WNS, sign-off wires   -1.1 ps                30.6 ps
skew, SS / FF                    53.3 / 31.5 ps         82.2 / 49.5 ps
skew on sign-off wires, SS / FF  51.3 / 29.3 ps         79.9 / 48.0 ps
mean register arrival, SS        531.9 ps               547.4 ps
top chains                       1,021 and 1,022 flops  1,034 flops
idle standard-cell power         1.3%                   1.2%
instance area                    42,207.7 um2           42,252.7 um2
================================ ====================== ======================

The ``top_views_1`` figures on the sign-off wires came from the own checks
of ``top_route_8``. The skew grew by about 29 ps at SS, but it stays
within its limit of 100 ps.

Findings
--------

The twelve BUFx2 cells with no output net are still there, now
``_081918_`` to ``_081929_``, fed by the tie cell ``_081908_``. We found
them by listing every cell whose output pin has no net or whose output
net has no load in ``final.v``.

We measured the shapes of the GDS outside the die with a region check in
KLayout, which took 12 minutes. Shapes reach past the north and south
edges only, and only within the spine's vertical arm. The farthest are
26 M5 shapes (23 nm), which the DEF gives as the spine's VSS straps and
the vias at their ends. Then come the gate cut layer along the cells of the
edge rows (22 nm), M3 (17 nm), M4, V3 and V4 (12 nm), and M9, M1, M2,
V0, V1 and V2 (9 nm).

Not run or not read
-------------------

The flat check at TT, hold of the read-back views at FF, and the scan
shift of the slice alone were not run. The top's sign-off report of
``release_1_0`` had not been written when this record was made, so the
whole block's power in the integration notes is still that of
``top_route_8``. The run's ir check had ended, and the notes take the
top's drop from its logs:

::

  Net              : VDD_AO
  Worstcase IR drop: 1.00e-02 V
  Percentage drop  : 1.43 %
  Net              : VDD_VX
  Worstcase IR drop: 9.53e-03 V
  Percentage drop  : 1.36 %
  Net              : VSS
  Worstcase IR drop: 9.50e-03 V
  Percentage drop  : 1.36 %
