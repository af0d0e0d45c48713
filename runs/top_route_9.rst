top_route_9: the top of the release candidate, stopped at its crossing check
============================================================================

The top of commit 7f504a5: the RTL with the registered AXI4 W beat, the
balanced synthesis goal (``top_synth_1``) and the SRAMs' own M5, M6 and
M7 straps (``top_ir_1``), built and judged by ``make signoff`` from a
clean checkout with ``-j 8`` (run ``release_1_0``). The slice of that run
passed (``SIGNOFF PASS``, 28 passed).

::

  synth: yarrow_vmu has 47777 standard cells, 105 SLVT (0.2%)
  final: yarrow_vmu ss setup wns 44.7 ps tns 0.0 ps, hold wns 39.2 ps tns 0.0 ps
  final: yarrow_vmu ff setup wns 213.5 ps tns 0.0 ps, hold wns 10.4 ps tns 0.0 ps
  final: yarrow_vmu 64111 cells, 9417.6 um2, SLVT 6.3%
  FAIL  crossings    6 of 7 items passed, 242 s
          fail reset/por_n: por_n to u_csr.bresp[0]: stage 1 of 2 (u_csr.bresp[0]) must feed one
          flip-flop of its own clock and nothing else, ...

Cause and fix
-------------

``por_n`` reached the register port's flops (``u_csr.bresp``,
``u_csr.bvalid`` and the rest behind ``lite_rst``) without passing its
synchronizer on ``lite_clk``. In the routed netlist the path runs from
the port buffer of ``por_n`` into ``remap8662`` (OR2) and ``remap8663``
(OA21), cells that timing repair built when it rebuilt the logic cones
behind the kept bypass gates of ``u_por_lite_sync`` and
``u_csr_rst_sync``. Synthesis keeps those gates, but nothing kept them
through repair. At the fewest-cells goal repair had happened to leave
them alone (``top_route_8``, crossings 7 of 7).

The layout now keeps the synchronizers' bypass gates and the clamp
enable with the clamps through every repair (commit 4c1c969, 1,271 kept
cells against 1,258). The check was stopped after crossings, gatesim and
placement had run, and the top was built and judged again at that
commit (``top_route_10``), where crossings passes 7 of 7.
