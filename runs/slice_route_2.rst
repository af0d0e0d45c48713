slice_route_2: the slice through sign-off
=========================================

The slice from commit 581caf2 (``QUEUE_DEPTH = 8``, 72 slot clock gates),
with port buffers, the routed stages kept to OpenROAD's commands, and the
full sign-off run (func and shift, SS, TT and FF, ``-j 4``) on its GDS.
The views that the top reads were written from this database.

Flow figures
------------

::

  cts: vmu_slice registers' mean clock arrival 277.9 ps
  cts: vmu_slice ss setup wns 0.8 ps tns 0.0 ps, hold wns 23.8 ps tns 0.0 ps
  global_route: vmu_slice ss setup wns 30.7 ps tns 0.0 ps, hold wns 26.2 ps tns 0.0 ps
  eco: vmu_slice ss setup wns 53.2 ps tns 0.0 ps, hold wns 31.4 ps tns 0.0 ps
  eco: vmu_slice ff setup wns 236.9 ps tns 0.0 ps, hold wns 10.1 ps tns 0.0 ps
  [INFO DRT-0199]   Number of violations = 0.

Global routing ended with every gcell edge within its real capacity, and
detailed routing and the ECO's reroute left no markers.

Sign-off
--------

::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  bench        10 of 13 items passed
  FAIL  gatesim      10 of 20 items passed
  ERROR coverage     1 of 2 items passed
  ERROR mutants      0 of 1 items passed
  SIGNOFF FAIL vmu_slice (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

================== ========== ========== ==========
corner (func)      setup (ps) hold (ps)  TNS (ps)
================== ========== ========== ==========
SS                 64.6       31.7       0
TT                 183.7      16.7       0
FF                 240.2      9.8        0
================== ========== ========== ==========

The worst setup path runs from ``srst`` to ``u_arbiter.ahead[7]``, and the
worst hold path is a scan link between two queue slots at FF. The
clock pins see at most 34.3 ps of slew at TT (limit 60 ps), the skew
is 42 ps and the port registers lie within 13.7 ps of the mean. The
static drop is 0.142% on VDD and 0.142% on VSS against 0.8%, at 32.6 mW,
27.2 mW of it in the banks. Shift mode keeps the same hold figures with
4.56 ns of setup slack.

Every failing check comes from the testbench on the RTL. Three bench
tests fail on the RTL itself, the mutant runs stop on one of them, and
the coverage build and the routed netlist show a response one load early
in tests that pass on the plain RTL. The routed netlist passes
equivalence, so we take that for a simulation race. Each miss stands in
``signoff/pending``.

Not checked
-----------

The SRAM arcs are typical-only views, so paths through the banks are
estimates. The utilization is 60.5% against the 54% of the outline (see
the project's own checks).
