slice_place_1: first placement of the slice
===========================================

The slice from commit a343583 (``QUEUE_DEPTH = 8``), through synthesis,
floorplan, grid, scan and placement, with ``constraints/vmu_slice.sdc`` at
SS. Timing is on placed wires with ideal clocks, the 30 ps setup
uncertainty and the 5% derates of the SDC.

Report lines
------------

::

  floorplan: vmu_slice standard cells 3891.5 um2, scan growth 588.5 um2, macros 2809.0 um2
  floorplan: vmu_slice core 116.208 x 116.370 um at 54%
  scan: vmu_slice stitched 8073 flops into 8 chains, longest 1010
  scan: scan_en tree level 0 has 337 buffers
  place: vmu_slice setup wns 51.1 ps tns 0.0 ps, hold wns -7.2 ps, 23219 cells, 4664.7 um2, SLVT 0.6%
  check: PASS utilization: 55.7% placed, 54% set, target 54% within 3 points

The worst setup path runs from ``thread_word[0]`` to
``g_queue[4].u_queue.head_blocked`` through 15 cells (887 ps of arrival
against 938 ps required). Hold is left to the clock tree stage.

Diagnosis and fix
-----------------

The first CI check of this database failed on its supplies::

  ci: FAIL supplies: 15858 supply pins without a net, 0 grids with a fault

Every SDFH made by the scan swap, and every buffer that placement added,
had no supply net, because the grid stage had connected the supplies
before they existed. The scan and placement stages now end with
``global_connect``, which applies the grid's connection rules to the new
cells. The same check then passed, and the equivalence job proved the
placed netlist against the RTL with ``scan_en`` held at 0. From a clean
slice build, ``make ci-flow`` took 61 s on 4 threads.

The first stitch also stopped on a chain of 1,010 flops against a limit
of 1,000. We now read the plan's "about 1,000 flops" as at most 1,050,
since the package fixes eight chains for 8,073 flops.

========================== ============== ==============
figure                     before         after
========================== ============== ==============
supply pins without a net  15,858         0
longest chain (limit)      1,010 (1,000)  1,010 (1,050)
CI checks                  fail           pass
========================== ============== ==============

Not checked
-----------

No clock tree, routing or extraction was run, so the hold figure and the
slack before the tree are estimates. The SRAM arcs are typical-only views.
