top_route_1: the top stops at detailed routing
==============================================

The top from commit 1056556 on the views of the routed slice
(``slice_route_1``), through the clock tree and global routing. Detailed
routing stopped at once::

  [ERROR DRT-0073] No access point for u_slice1/scan_out[0] (vmu_slice). 680 pins have none
  (vmu_slice/clk FN: 1, vmu_slice/clk S: 1, ...)

Every pin of the two slices that are mirrored about the vertical axis (MY
and R180) had no access point, and none of the other two. The slice pins
are on M5 tracks at 0.012 + 0.048k um from the slice's left edge. The floorplan
placed the mirrored copies exactly at the arm's right side, where the
mirrored pins fall on 291.156 - 0.048k um, half a track off the top's M5
tracks.

The floorplan now moves each copy mirrored about the vertical axis toward
the arm by the part of a track that it is off, 0.024 um here. The arm is
54.408 um wide between the slices and the right copies end 0.024 um short
of the die edge.

The same run showed two more faults, which the next run addressed:

- Setup at SS read -154 ps after the tree, all on paths from ``test_mode``
  to the lane outputs and to ``vx_pwr_req``. The flow SDC leaves
  ``test_mode`` free for hold repair of the shift paths, but it is
  constant in every sign-off mode, so the stages from the clock tree on
  now hold it at 0.
- The staging SRAMs hung on the nearest leaf of the DMA clock were
  clocked 155 ps after the mean register, and inputs from the AXI4 ports
  needed up to twelve hold buffers, which broke setup. The top now hangs
  each staging SRAM on the tree net whose arrival, with the buffer at the
  pin, comes nearest the registers' mean arrival within 60 um.

Not checked
-----------

Nothing was routed in detail, so there are no markers or extracted
figures.
