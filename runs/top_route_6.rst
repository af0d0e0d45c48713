top_route_6: the top synthesized for fewest cells
===================================================

The top of commit 8379bc7: the reset bypass of kept cells, pins 1 um
inside the arm's ends, and synthesis for fewest cells, since the balanced
goal had given 48,858 cells against the ceiling of 48,000
(``top_crossings_1``). For fewest cells the synthesis estimate kept its
slack (+5 ps against +1 ps) and gave 47,082 cells.

::

  place: yarrow_vmu setup wns -53.3 ps tns -418.0 ps, hold wns 31.5 ps
  cts: yarrow_vmu ss setup wns -14.0 ps tns -57.4 ps, hold wns 27.1 ps tns 0.0 ps
  global_route: yarrow_vmu ss setup wns -25.1 ps tns -587.7 ps, hold wns 28.8 ps tns 0.0 ps
  eco: yarrow_vmu ss setup wns -13.1 ps tns -19.7 ps, hold wns 32.8 ps tns 0.0 ps
  eco: yarrow_vmu 63549 cells, 9355.1 um2, SLVT 9.5%
  [INFO DRT-0199]   Number of violations = 0.

The pin clearance removed both router markers. Setup missed by 13.1 ps on
four endpoints, the worst from ``axi_rready`` to ``u_dma.fill[7]``:

::

     500.00 1050.75 ^ input external delay
       41.48 1099.44 ^ input593/Y (BUFx4_ASAP7_75t_R)
       ...
       32.55 1195.66 ^ _079343_/CON (FAx1_ASAP7_75t_SL)
       27.15 1222.81 v _079347_/CON (FAx1_ASAP7_75t_SL)
       37.27 1260.08 ^ _079349_/CON (FAx1_ASAP7_75t_SL)
       27.57 1287.65 v _079352_/CON (FAx1_ASAP7_75t_SL)
       37.67 1325.32 ^ _079354_/CON (FAx1_ASAP7_75t_SL)
       25.56 1350.88 v _079357_/CON (FAx1_ASAP7_75t_SL)
      1416.36   data arrival time
       -13.08   slack (VIOLATED)

For fewest cells the DMA engine's fill counter became a ripple of six
full-adder cells behind a port with half the period already spent, and
repair could not restructure it. The top's synthesis now bars FAx1, which
gave 47,389 cells (``top_route_7``).

======================== ============ ============ ============
figure                   top_route_5  top_route_6  top_route_7
======================== ============ ============ ============
synthesized cells        47,784       47,082       47,389
setup at SS (ps)         +24.1        -13.1        see record
router markers           2            0            see record
======================== ============ ============ ============
