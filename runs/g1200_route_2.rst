g1200_route_2: pins of Release 1.2, SLVT port cells and a later DMA branch
==========================================================================

Changes against ``g1200_route_1``, each from its report:

* every pin of both levels from ``flow/pins/LEVEL.tcl``, written from
  Release 1.2's final DEF by ``scripts/pin_file.py``;
* ``test_mode`` held at 0 from placement on at the top;
* port buffers and the kept clamp, reset bypass and clamp enable cells
  in SLVT (1,688 and 1,271 cells), since every port path runs through them
  and repair may not resize them;
* the DMA engine's clock gate clocked two buffers later, since the gate
  took the AXI4 handshakes on its enable 170 ps before the registers' mean
  arrival and its branch had 64 ps in hand toward the AXI4 outputs.

================================ ============ ===================
figure                           vmu_slice    yarrow_vmu
================================ ============ ===================
setup WNS at placement           +45.4 ps     -6.6 ps
setup WNS / TNS, clock tree      +0.4 ps / 0  -69.9 ps / -67.2 ns
setup WNS / TNS, final, flow SDC +15.3 ps / 0 -77.0 ps / -88.9 ns
hold WNS, final, FF              +10.1 ps     +1.1 ps
cells                            29,937       68,962
SLVT share                       2.2%         19.1%
================================ ============ ===================

Both levels' outlines and pins now equal Release 1.2's
(``scripts/grade_compare.py`` on the slice: PASS). Placement was met
within 7 ps once ``test_mode`` stood still. The later DMA branch did not
pay. The AXI4 paths into it gained little (``axi_rready`` to the skid
buffer -77 ps) because hold repair put three buffers (75 ps) on the same
inputs, which the later capture had made short at FF, and the DMA
engine's paths to the AXI4 outputs fell from +64 ps to -22 ps. The lane
outputs missed by 32 ps behind chains of slew buffers to the north pins.
The delay was taken out again. The R/L split was not kept.
