slice_route_3: the slice outline for 54% routed, through sign-off
==================================================================

The slice of the frozen RTL, with an outline that allows for the cells
added after placement, routed to GDS and run through the full sign-off
(func and shift, SS, TT and FF, ``-j 6``) at commit 40a85bf. The views that
the top reads were written from this database, one corner a session.

Cause and fix
-------------

The clean rebuild at commit 9e09dff routed the slice at 60.7% of its core
against the target of 54% within 3 points. The outline was sized from the
synthesized area, and the clock tree, hold buffers and timing repair came
on top of it (7,575 um2 of cells, taps and macros placed, 8,181 um2
routed). The floorplan now sizes the core for 9% more than synthesis
gives, so the placed slice sits near the bottom of the window and the
routed one near its middle.

================================ ================= ==============================
figure                           clean rebuild     slice_route_3
================================ ================= ==============================
core area                        13,523 um2        14,743 um2 (121.3 x 121.5 um)
die area                         14,030 um2        15,272 um2 (123.5 x 123.7 um)
utilization, placed              56.0%             51.4%
utilization, routed              60.5%             55.5%
flow setup at SS                 +34.9 ps          +35.7 ps
================================ ================= ==============================

Flow figures
------------

::

  cts: vmu_slice registers' mean clock arrival 284.0 ps
  cts: vmu_slice ss setup wns 9.5 ps tns 0.0 ps, hold wns 19.0 ps tns 0.0 ps
  global_route: vmu_slice ss setup wns 22.9 ps tns 0.0 ps, hold wns 32.4 ps tns 0.0 ps
  eco: vmu_slice ss setup wns 35.7 ps tns 0.0 ps, hold wns 33.5 ps tns 0.0 ps
  eco: vmu_slice ff setup wns 235.7 ps tns 0.0 ps, hold wns 10.7 ps tns 0.0 ps
  [INFO DRT-0199]   Number of violations = 0.

Global routing left 15 gcell edges over their adjusted capacity, all with
free tracks, and detailed routing and the ECO's reroute ended with no
marker.

Sign-off
--------

::

  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  crossings    2 of 2 items passed
  PASS  bench        13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  gatesim      20 of 21 items passed
        fail pending/*: nothing fails under the pending row vmu_slice:gatesim: remove the row
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  FAIL  mutants      2 of 3 items passed
        fail pending/*: nothing fails under the pending row vmu_slice:mutants: remove the row
  FAIL  record       20 of 22 items passed
        fail core_area_um2: 14743, recorded as 13523 (within 270)
  SIGNOFF FAIL vmu_slice (not signed off): 25 passed; failed: mutants, gatesim, record

============== ========== ========= ============
corner (func)  setup (ps) hold (ps) clock (ps)
============== ========== ========= ============
SS             53.6       26.9      255.4
TT             183.3      15.8      182.3
FF             240.8      9.4       141.4
============== ========== ========= ============

Skew is 30.0 ps, the port registers lie within 12.7 ps of the mean and the
clock pins see at most 39.5 ps of slew. Static drop is 0.147% (1.03 mV)
at 32.6 mW, 27.2 mW of it in the banks. Coverage reaches 100% of lines
and 98.7% of branches, and the mutant draws catch 29 of 30 (all) and 18
of 20 (control). The deck ran on 36 of the die's 169 windows.

Every failure is a record of the project, not of the design. The rows
for gatesim and mutants were removed in the next commit.

Second run
----------

The same layout was run through the full sign-off again with ``--record``,
from commit 21bd463. The sequencer change of commit c776290, which lies
outside the slice, was made while it ran, and the slice's bench, netlist
simulation, coverage and mutant checks ran after it.

::

  PASS  slack        36 of 36 items passed, 922 s
  PASS  bench        13 of 13 items passed, 1502 s
  PASS  ir           2 of 2 items passed, 2142 s
  PASS  coverage     3 of 3 items passed, 2150 s
  PASS  drc          3 of 3 items passed, 2309 s
  PASS  gatesim      20 of 20 items passed, 2313 s
  PASS  mutants      2 of 2 items passed, 2511 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are those of the first run, and ``runs/signoff.csv`` holds
them.
