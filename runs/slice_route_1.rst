slice_route_1: first routed slice
=================================

The slice from commit 5421b61 through the new stages: clock tree, global
and detailed routing on M2 to M6, the routed ECO and fill, with SS and FF
timed together from the clock tree on. The sign-off command then ran its
timing group alone on this layout.

Clock tree
----------

The tree builder gives the four bank SRAMs a tree of their own and clocks
them ahead of the registers, which costs hold buffers on every SRAM input.
We take the bank clock pins off before the tree is built and hang each on
the nearest leaf that reaches registers without a clock gate, through a
BUFx8 at the pin. The leaves nearest the banks' pin edges all sit behind
the slot clock gates, so the chosen leaves lay 64 to 79 um away, and the
banks were clocked about 80 ps after the latest register::

  cts: g_bank\[0\].u_bank.u_sram.u_ram/clk on clknet_leaf_29_clk through a buffer, 78.6 um from its driver
  CTS-0901  Latency 278.4 - 295.8 ps, skew 17.4 ps, largest slew at a register 47.6 ps

Routing closed with no router markers in the fifth pass, and the ECO
stage mended hold on extracted wires (-20.6 ps at SS and -18.5 ps at FF
before it).

Sign-off timing
---------------

::

  PASS  slack        36 of 36 items passed
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 4 ports meet logic with no buffer or pad between: mt_req_valid, scan_out[1], scan_out[2], st_req_valid
  PASS  clocks       10 of 10 items passed
  figures: setup_slack_ns=0.028888 hold_slack_ns=0.010166

The placement stage had no port buffers at all, and only the ports whose
nets repair had buffered anyway passed. Placement now puts a BUFx4 on every
port after the chains are stitched and keeps it by dont_touch, since setup
repair takes some buffers out again.

=================== ===================
figure              slice_route_1
=================== ===================
setup slack (ps)    28.9 (sign-off)
hold slack (ps)     10.2 (sign-off)
router markers      0
cells               29,698
cell area (um2)     5,351.7
=================== ===================

Not checked
-----------

Only the timing group ran. The SRAM arcs rest on typical-only views, so
their paths are estimates.
