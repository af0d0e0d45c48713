top_route_4: the top through sign-off
=====================================

The top from commit 9930691 on the views of ``slice_route_2``, with the
mirrored slices on track, edge pins spaced and clear of the strap ends,
the slice clocks balanced, the staging SRAMs clocked at the registers'
mean arrival, and the clamps and slice output nets kept out of repair.
The full sign-off run covered func, vx_off and shift at SS, TT and FF
with ``-j 4``, and the bump map of the grid stage as the supplies'
sources.

Flow figures
------------

::

  floorplan: vertical arm 74.520 um (pins 74.5, routes 54.4), horizontal arm 37.260 um
  floorplan: yarrow_vmu die 311.256 x 274.320 um
  place: yarrow_vmu keeps 1258 clamp cells and 616 block output nets
  cts: u_slice0 clock pin at 316.1 ps after 3 buffers, registers at 567.0 ps against the top's 569.9 ps
  global_route: yarrow_vmu ss setup wns 1.8 ps tns 0.0 ps, hold wns 30.0 ps tns 0.0 ps
  eco: yarrow_vmu ss setup wns 14.3 ps tns 0.0 ps, hold wns 37.2 ps tns 0.0 ps
  eco: yarrow_vmu ff setup wns 210.6 ps tns 0.0 ps, hold wns 11.7 ps tns 0.0 ps

Detailed routing and the ECO's reroute left no markers. The four slice
clock pins each took three BUFx4 cells, which bring the slice registers
within 2.9 to 4.4 ps of the top's mean arrival at SS.

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed
  PASS  bench        13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        72 of 72 items passed
  PASS  routing      6 of 6 items passed
  FAIL  structure    4 of 6 items passed
  FAIL  crossings    6 of 8 items passed
  ERROR power        0 of 1 items passed
  ERROR ir           0 of 1 items passed
  FAIL  gatesim      8 of 20 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 180 of the die's 896 windows; --seed draws others
  PASS  mutants      2 of 2 items passed

========= ========== ========== ========== ==========
mode      corner     setup (ps) hold (ps)  TNS (ps)
========= ========== ========== ========== ==========
func      SS         19.2       36.9       0
func      TT         144.6      23.2       0
func      FF         212.0      11.4       0
vx_off    SS         19.2       36.9       0
vx_off    TT         144.6      23.2       0
vx_off    FF         212.0      11.4       0
shift     SS         139.7      36.9       0
shift     TT         291.0      23.2       0
shift     FF         376.5      11.4       0
========= ========== ========== ========== ==========

The slack figures are the worst of the sign-off's setup and hold reports
for each mode and corner.

Every failing check is a pending row. The misses in structure and
crossings come from the RTL's ports and its reset and sequencer
registers, and the netlist runs fail the same six tests on the
synthesized and the routed netlist, which leaves the power and drop
checks without a workload.

Not checked
-----------

At 08:05 the run had not ended. Its timing audit of shift mode at SS was
still running, so the clocks, exceptions, constrained and sdc groups, the
levels check and the verdict are not recorded here. The top's drop was
not computed, and the SRAM arcs rest on typical-only views, so paths
through them are estimates. This layout predates the gating of the scan
outputs by ``test_mode``.
