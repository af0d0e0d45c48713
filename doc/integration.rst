Yarrow-VMU integration notes
============================

Yarrow-VMU is placed in the chip as one hard block, ``yarrow_vmu``, once
for each vector cluster. The block holds four scratchpad slices on the
switched rail VDD_VX and a spine on the always-on rail VDD_AO, and it
takes its supplies from bumps over its M9 straps. Its signal pins lie on
the north edge (lanes and vector command) and the south edge (the rest),
both within the spine's vertical arm. These notes give what the chip team
needs to place and time the block. What is seen at the ports and registers
is in the Yarrow-VMU interface specification, which these notes point to
by section rather than repeat.

Each figure names the run that made it. The block's last release is
Release 2.0 (section Release 2.0), built from the RTL at two speed
grades in the release run ``release_2_0``. The design after it changes
the RTL at resets, in the arbiters and at the write response (section
After Release 2.0). Release 1.2 was a metal-only
change of the top of Release 1.1 (section Release 1.2). Figures that
come from the runs of Releases 1.1 and 1.2 name them; they still hold
where they describe the outline, pins, bumps, grid, UPF or the slice,
which Release 2.0 keeps, and the comparison table of
``runs/release_2_0.rst`` gives the new top's own figures.

After Release 2.0
-----------------

The design after Release 2.0 mends faults of the RTL at resets and wakes,
in the bank and lane arbitration and in the DMA engine's write response,
and both grades are laid out again from it (``slice_route_9`` and
``top_route_22``; ``g1200_route_23`` and ``g1200_route_42``) on the same outline, pins,
pin order, bumps, grid, UPF and register map. A chip sees these changes
at the ports:

* The write response of an AXI4 write burst comes one cycle after the
  last beat's stream request, 5 cycles after the last W beat with the
  stream port free, as in Release 2.0 (Yarrow-VMU DMA engine, section
  Timing at the ports). A burst that has been answered is in the
  scratchpad, also across an ``rst_n`` alone, and so is a vector store
  whose command has ended (``cmd_ready`` high again): a reset that finds
  the slices running lets them finish every stream request they hold
  before it stops them.
* A lane's microthread accesses are served while other lanes and tags
  keep a bank busy: the slices grant their queue heads in
  least-recently-granted order, and the crossbar keeps a lane's turn
  while it waits for a credit. The testbench's microthread load figure
  beside the stream is 332 loads per 100 cycles (334 before).
* Each reset is taken as data by its synchronizer. With the pin falling
  between edges *e* and *e* + 1 of its clock, the domain's readies fall
  at edge *e* + 2 and no port accepts a transfer from edge *e* + 3 until
  the release. Every output but ``vx_pwr_req`` changes only at a clock
  edge (interface specification, section Clocks and resets). ``por_n``
  still drops ``vx_pwr_req`` and closes the clamps at once.
* After ``rst_n`` with the rail requested, the sequencer passes waking
  with the full settling wait, so the ports open again 28 cycles after
  the first edge at which the synchronized reset is low (section Power
  sequencing), 16 more than in Release 2.0.
* In scan shift the three resets must be held inactive, as the shift
  mode's constraints assume.

Both levels of both grades gave ``SIGNOFF PASS`` on the design files of
commit c7bec80 for the slices, 48bdac2 for the 1.0 GHz top and 4c83e3d
for the 1.2 GHz top (README, section After Release 2.0). The slice gained
one pin, ``flush``, inside the block; the top's LEF is one file at both
grades, with Release 1.2's outline, pins and M8 and M9 straps (``make
release-compare`` and the grade comparison), and the UPF is unchanged,
so the floorplan stays as it was. The netlists, SPEF, timing views and
GDS are new. The sign-off figures that the chip sees:

=================================== =================== ===================
figure                              1.0 GHz grade       1.2 GHz grade
=================================== =================== ===================
top setup / hold (sign-off)         +40.9 / +11.6 ps    +5.8 / +7.4 ps
whole block at peak (sign-off)      169.5 mW            202.4 mW
summed static drop, VDD_AO /        1.43% / 1.50% /     1.72% / 1.79% /
VDD_VX / VSS (own)                  1.50%               1.78%
views' timing read back, func SS    +36.5 / +37.7 ps    +9.3 / +4.0 ps
setup / hold
=================================== =================== ===================

At the 1.2 GHz grade, flat timing across both levels misses setup by
6.5 ps on the AXI4 write data and meets hold (section Open items).

Release 2.0
-----------

Release 2.0 is commit 1a84564, judged by the release run
``release_2_0`` (``runs/release_2_0.rst``). It is one RTL in two
implementations, the 1.0 GHz grade and the 1.2 GHz grade, which the chip
can place in the same spot of its floorplan. The RTL differs from
Release 1.2 in the DMA engine alone:

* The DMA engine registers each AXI4 address payload on its free clock
  and takes it from there at the handshake (Yarrow-VMU DMA engine,
  section Bursts). No port sees another cycle or value, the interface
  specification is unchanged, and ``axi_awready`` and ``axi_arready``
  still rise in the cycle after the valid. A review bench compares every
  output port with the top of Release 1.2's RTL in every cycle.
* ID still reads 0x594D5502 and every register answer is that of
  Release 1.2, at both grades, so software cannot tell the grades or the
  two releases apart by ID.

1.0 GHz grade
~~~~~~~~~~~~~

Every layer of the 1.0 GHz grade's top is new: the top is laid out again
from the RTL, and is no longer a metal-only change of Release 1.1. For
the chip team the block stays what it was:

* The top's LEF has the same bytes as the LEF that the views step writes
  from Release 1.2's top (``make release-1-2``, then ``make
  RELEASE=build/release_1_2 build/release_1_2/yarrow_vmu/views/yarrow_vmu.lef``),
  so the outline, every pin with its layer, place and size, the pin order
  and the obstructions are unchanged. The sign-off command's frozen check
  holds the top's DEF to Release 1.2's (ports, pins, pin order, outline),
  and ``make release-compare`` compares the DEF, the slice's LEF and the
  M8 and M9 supply straps with Release 1.2's.
* The slice keeps the layout of Releases 1.1 and 1.2 byte for byte, so
  its GDS, LEF and timing views are unchanged.
* The UPF, the bumps, the grid's straps, the register map and the cycle
  behaviour at every port are those of Release 1.2.
* The GDS, the netlist, the SPEF and the Liberty views of the top are new.
  The top holds 65,865 cells (66,864 in Release 1.2) with all 560 spare
  logic cells free and 12,584 decap cells (section Spare cells and decap
  gives Release 1.1's counts). Its sign-off slack is +65.6 ps setup and
  +9.7 ps hold (Release 1.2: +37.6 and +9.9 ps), and the whole block takes
  169.8 mW at peak (169.6 mW).

Sections Outline and pins to Estimates below describe this grade. Where
a figure there comes from an older run it says so, and the comparison
table of ``runs/release_2_0.rst`` gives this layout's own figures.

1.2 GHz grade
~~~~~~~~~~~~~

Section 1.2 GHz grade below gives what changes for the chip team: the
clock, the register bus at 600 MHz with ``lite_phase``, the port
budgets, the sequencer's steps in ns with the 13.3 ns settling wait
(a change for the regulator), and the power and drop.

Views of the two grades
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes each grade's views into a folder of its own,
``build/yarrow_vmu/views/`` and ``build/grade_1200/yarrow_vmu/views/``,
with the file names of section Views. In the release run:

* Both grades' views passed every check of ``make views`` (21 of 21
  written). The timing read back from them in func at SS gave +55.8 ps
  setup and +25.5 ps hold at 1.0 GHz and +4.2 and +7.7 ps at 1.2 GHz.
* The same at both grades, byte for byte: the LEF (outline, every pin and
  the obstructions, also the same as the LEF written from Release 1.2's
  top) and the UPF (the same as ``upf/yarrow_vmu.upf``). ``make
  grade-1200-release-compare`` compares the LEF and DEF of both levels,
  with the top's M8 and M9 supply straps and the bump feeds, between
  the grades; it passed, and its case with a moved ``clk`` pin failed as
  it should.
* The same pins and arcs, other values: the Liberty views have the same
  1,747 pins and the same arcs at both grades (9,826 tables in each func
  view and 6,874 in each vx_off view, ``scripts/lib_compare.py``); the
  values differ with the layout and the period, and so do the sizes of
  some tables.
* Different: the SDC views (the 833 ps period, ``lite_clk`` at 600 MHz
  and the 833 ps bounds at 1.2 GHz), the netlists, the SPEF and the GDS,
  which are the two layouts' own. The slice's LEF is the same file at
  both grades; its timing views and GDS are each grade's slice's own.

Release 1.2
-----------

Release 1.2 changes the answers of the register port (Yarrow-VMU
interface specification, section Register port). A write to a read-only
register (ID, PWR_STATUS, STATUS and the five counters) answers SLVERR
and changes nothing, where it answered OKAY before. An interconnect that
turns SLVERR into a bus fault will raise one on such a write, which
software should not make. ID reads 0x594D5502, whose low byte is the
revision (0x01 in Releases 1.0 and 1.1), so software that checks the
whole word must accept the new value. Every other access answers as
before.

The change is in metal and vias only. Four spare cells of group
``csr1`` of the top now hold the new logic, 14 nets were routed again,
and no cell was added, removed, resized or moved (the sign-off command's
frozen check in ``release_1_2``). For the chip team:

* The slice is that of Release 1.1, with the same GDS, LEF and timing
  views.
* The top's LEF is the same file as in Release 1.1, byte for byte, so
  the outline, every pin shape and the obstructions are unchanged. The
  SDC and UPF views are the same files too.
* The top's merged GDS differs from that of Release 1.1 only on the
  layers below, all inside the top cell's own wiring. The comparison
  (``make release-compare``, ``scripts/gds_compare.py``) reads both
  files cell by cell and layer by layer, with the router's vias as
  instances of their via cells. No other layer of the top and no layer
  of the slice, the SRAM cells or the standard cells differs.

  ========= ============================================================
  layers    what differs
  ========= ============================================================
  M1        the M1 enclosures of the VIA12 vias added or removed
  M2 to M6  wires and via enclosures of the rerouted nets
  V1 to V5  28, 74, 35, 14 and 2 vias added or removed
  ========= ============================================================

* The netlist, both SPEF files of each corner and the Liberty views are
  new and replace those of Release 1.1. The netlist holds the four spare
  cells on their new nets. The Liberty views have the same pins and arcs
  (``scripts/lib_compare.py``). Only the setup and hold tables of
  ``csr_awaddr`` and ``csr_araddr`` move by more than a few ps, by up to
  54 ps at SS on single entries. The hold of ``csr_awaddr[5]`` for a
  falling input rises from 370.7 to 423.5 ps at SS, with the new shorter
  path through the spare NOR2, while the pin's largest hold stays under
  that of Release 1.1 (427.4 against 437.7 ps). Every other table moves
  by at most 3.5 ps at SS and 1.4 ps at FF (``csr_rdata[15]``'s clock to
  output, from the new wires beside it).

The changed paths keep their slack (``release_1_2``, one corner a
session, ``build/release_1_2/yarrow_vmu/eco_paths.txt``):

=============================== ================ ===================== =====================
path                            check            Release 1.1           Release 1.2
=============================== ================ ===================== =====================
``csr_awaddr`` to B flops       setup SS / FF    +582.7 / +820.9 ps    +584.5 / +824.5 ps
``csr_awaddr`` to B flops       hold SS / FF     +54.4 / +18.6 ps      +70.3 / +23.8 ps
``csr_araddr`` to R flops       setup SS / FF    +375.9 / +713.5 ps    +376.2 / +713.7 ps
``csr_araddr`` to R flops       hold SS / FF     +63.8 / +22.3 ps      +63.8 / +22.2 ps
``csr_araddr`` to R data [1:0]  setup SS / FF    +484.3 / +761.8 ps    +430.8 / +736.7 ps
``csr_araddr`` to R data [1:0]  hold SS / FF     +96.4 / +42.3 ps      +70.9 / +29.8 ps
=============================== ================ ===================== =====================

1.2 GHz grade
-------------

The 1.2 GHz grade is the RTL of Release 2.0 (section Release 2.0)
built from synthesis for a ``clk`` of 833 ps. Every count of cycles is the same as in the
1.0 GHz grade, and so are the outline, the pins, the bumps, the power
intent and the register map, so the chip can place either grade in the
same spot of its floorplan. What changes for the chip team is the time
that a cycle takes, which moves the register bus, the bounds on the
asynchronous ports, the sequencer's steps in ns and the power. Outside
this section, these notes describe the 1.0 GHz grade.

Clock and register bus
~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.2 GHz (833 ps), with the same 30 ps of setup and 8 ps of
hold uncertainty as the 1.0 GHz grade. ``lite_clk`` is still ``clk``
divided by 2 at ``lite_phase``, so the register port runs at 600 MHz. It
is high for 416.5 ps in each 1,666 ps and keeps 60 ps of setup
uncertainty. The chip drives ``lite_phase`` as before, high for one
``clk`` cycle in two, in the cycle that ends on a rising edge of its
600 MHz register bus clock, from a register on ``clk``. A 500 MHz bus is
not possible here, because no divider of 1.2 GHz gives it, and a 500 MHz
clock from elsewhere would line up with ``clk`` only once every 10 ns.
Scan shift stays at 100 MHz (10 ns).

The minimum reset lengths are counted in cycles, so they shrink with the
period. ``por_n`` and ``rst_n`` need 4 ``clk`` cycles (3.3 ns), and
``csr_rst_n`` needs 4 ``lite_clk`` cycles (6.7 ns).

Port budgets at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give the port budgets as times, so the chip keeps the
same input and output delays at both grades and the block's share of
each period shrinks. The share left in the block is the period less the
budget and the setup uncertainty. Drivers, loads and the minimum delay
of 0 are those of section Port budgets.

================================ ============ ========== ========== ========== ==========
ports                            clock        budget     budget     left in    left in
                                              1.0 GHz    1.2 GHz    block,     block,
                                                                    1.0 GHz    1.2 GHz
================================ ============ ========== ========== ========== ==========
``lane*`` and ``cmd_*``          ``clk``      350 ps     350 ps     620 ps     453 ps
``lite_phase``                   ``clk``      350 ps     350 ps     620 ps     453 ps
``axi_*``                        ``clk``      500 ps     500 ps     470 ps     303 ps
``csr_*`` but ``csr_rst_n``      ``lite_clk`` 900 ps     900 ps     1,040 ps   706 ps
scan ports, func and vx_off      ``clk``      300 ps     250 ps     670 ps     553 ps
scan ports, shift                ``clk``      3,000 ps   3,000 ps   6,970 ps   6,970 ps
resets and regulator handshake   none         1,000 ps   833 ps
                                              maximum    maximum
================================ ============ ========== ========== ========== ==========

The bound on ``por_n``, ``rst_n``, ``csr_rst_n``, ``vx_pwr_ack`` and
``vx_pwr_req`` follows the period, because it keeps the wire between the
pin and the synchronizer to one cycle. It is 833 ps in every mode,
shift included.

Sequencer steps at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer counts cycles, so each of its steps takes 5/6 of its time
at 1.0 GHz. The counts are the sequencer's step lengths (``IDLE_CYCLES`` =
8, ``CLOCK_STOP_CYCLES`` = 4, ``SETTLE_CYCLES`` = 16, ``SRST_CYCLES`` = 8
and ``CLAMP_DELAY`` = 2) and the two flops of the acknowledge
synchronizer. Edge 0 is the ``clk`` edge at which the sequencer leaves
the stable state, as in section Power sequencing.

========== ============================================= ============================== ============= =============
step       event                                         cycles after edge 0            1.0 GHz (ns)  1.2 GHz (ns)
========== ============================================= ============================== ============= =============
park       ``cmd_ready`` and ``laneN_req_ready`` fall    0                              0             0
park       ``laneN_vst_ready`` falls                     once no vector store waits     as the stores as the stores
                                                                                        drain         drain
park       clamps close, ``srst`` rises                  8th idle edge in a row, 8      8             6.7
                                                         with no traffic
park       slice clocks stop, state parked               4 after the clamps, 12 with    12            10.0
                                                         no traffic
power off  ``vx_pwr_req`` falls                          0                              0             0
power off  synchronized acknowledge falls                regulator's fall, then 2 to 3  2 to 3        1.7 to 2.5
power off  state off                                     regulator's fall, then 3 to 4  3 to 4        2.5 to 3.3
wake       ``vx_pwr_req`` rises                          0                              0             0
wake       synchronized acknowledge rises                regulator's rise, then 2 to 3  2 to 3        1.7 to 2.5
wake       settling wait                                 16 after the synchronized      16            13.3
                                                         acknowledge
wake       state parked                                  regulator's rise, then 18 to   18 to 19      15.0 to 15.8
                                                         19
start      slice clocks run, ``srst`` held               0                              0             0
start      ``srst`` falls                                8                              8             6.7
start      clamps open                                   10                             10            8.3
start      ports open, state running                     11                             11            9.2
========== ============================================= ============================== ============= =============

The regulator's times in the power off and wake rows count from its own
change of ``vx_pwr_ack``.

The settling wait is a change for the regulator. The sequencer still waits
16 cycles after the synchronized acknowledge before the slices may start,
which is 13.3 ns at this grade instead of 16 ns. A rail that needs longer
than 13.3 ns after the acknowledge to settle within its tolerance at the
slices must delay its acknowledge by the difference. A regulator that
counted on the full 16 ns of the 1.0 GHz grade must raise its
acknowledge 2.7 ns later. The other rules of the handshake are as in
section Power sequencing.

Power and drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power check runs the testbench's workload at the grade's period. The
drop analysis takes the SRAMs' power of the 1.0 GHz grade scaled with the
clock, 4.8 mW for each bank (``fakeram_256x64``) and 3.6 mW for each
staging SRAM (``fakeregfile_128x64``). The requirement on the static drop
is unchanged, 2.4% of each supply at peak across both levels, but the
grade gives the top 2.0% of it and the slice 0.4%, where the 1.0 GHz grade
gives 1.6% and 0.8%. The figures come from the grade's sign-off runs of
the slice and the top in the release run ``release_2_0`` (the layouts of
``g1200_route_5`` and ``g1200_route_19``), which counts each slice with
the power of the slice's own run, and from the project's check of the
summed drop, with the slice's VDD counted under VDD_VX.

================================================== ============ =====================
figure                                             value        source
================================================== ============ =====================
peak power, one slice                              39.0 mW      ``release_2_0``
peak power, top's own logic and staging SRAMs      47.4 mW      ``release_2_0``
peak power, whole block                            203.4 mW     ``release_2_0``
================================================== ============ =====================

At 1.0 GHz the whole block takes 169.8 mW and a slice 32.6 mW in the
same run (169.6 mW in Release 1.2, ``release_1_2``).

======== ============ ============ ============ ======
supply   top          slice        summed       limit
======== ============ ============ ============ ======
VDD_AO   1.721%       none         1.721%       2.4%
VDD_VX   1.629%       0.168%       1.798%       2.4%
VSS      1.622%       0.168%       1.789%       2.4%
======== ============ ============ ============ ======

What stays the same
~~~~~~~~~~~~~~~~~~~

* The outline of both levels (15,272 um2 for the slice, 92,066 um2 for
  the top), every pin with its layer, place and size, and the pin order.
  The sign-off command's frozen check holds each level of the grade to the
  release build of Release 1.2, and ``make grade-1200-release-compare``
  compares the LEF and DEF of both levels with it, the top's M8 and M9
  supply straps and the bump feeds included.
* The bumps of section Supplies, straps and bumps, so the chip's bumps
  serve either grade.
* The UPF, with its domains, clamps and strategies.
* The register map and every answer of the register port. ID reads
  0x594D5502 at both grades, so software cannot tell the grades apart by
  ID.
* The cycle behaviour at every port, since the RTL is the same. Only the
  regulator sees a difference, through the settling wait above.

The GDS, the netlist, the SPEF and the timing views are new, because the
grade is a layout of its own from the RTL.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make grade-1200-views`` writes the grade's views into
``build/grade_1200/yarrow_vmu/views/``, with the file names of section
Views. It reads the build that ``make grade-1200-release`` leaves in
``build/grade_1200``, and like ``make views`` it starts no layout run and
fails when a database or a view is missing or a check fails. The SDC views
are resolved from the grade's mode files, so they carry the 833 ps period,
the 600 MHz ``lite_clk`` and the 833 ps bounds, and the timing views are
written with the grade's abstract constraints. The slice's views
are those of the grade's slice build, in ``build/grade_1200/vmu_slice``.
``make signoff`` builds and signs off the 1.0 GHz grade and then this
grade. In the release run ``release_2_0`` every file and LEF, Liberty,
SPEF, UPF and GDS check of the grade's views passed (21 of 21 views
written), and the timing read back from them gave setup +4.2 ps and hold
+7.7 ps in func at SS, +4.2 and +5.1 ps in vx_off, as the flow's
extraction gives. These are Release 2.0's views of the grade.

Views
-----

``make views`` writes the top's views into
``build/yarrow_vmu/views/`` from the release build that ``make release``
leaves, and checks each one. It never starts a layout run, and it fails
when a database or a view is missing or a check fails. The slice's views
are those of the slice build in ``build/vmu_slice``. Release 2.0's views
are those of its release run (section Release 2.0), and Release 1.2's
came from the release build of its commit.

====================================== ============================ ========== ======= ==================
file                                   contents                     corner     VDD_VX  target
====================================== ============================ ========== ======= ==================
``yarrow_vmu.gds``                     merged layout with the       all        both    ``make views``
                                       slices and SRAM cells
``yarrow_vmu.lef``                     abstract, obstructions on    all        both    ``make views``
                                       M1 to M9
``yarrow_vmu_ss_func.lib``             timing view                  SS         on      ``make views``
``yarrow_vmu_tt_func.lib``             timing view                  TT         on      ``make views``
``yarrow_vmu_ff_func.lib``             timing view                  FF         on      ``make views``
``yarrow_vmu_ss_vx_off.lib``           timing view                  SS         off     ``make views``
``yarrow_vmu_tt_vx_off.lib``           timing view                  TT         off     ``make views``
``yarrow_vmu_ff_vx_off.lib``           timing view                  FF         off     ``make views``
``yarrow_vmu.v``                       netlist                      all        both    ``make views``
``yarrow_vmu_pg.v``                    netlist with VDD_AO, VDD_VX  all        both    ``make views``
                                       and VSS
``yarrow_vmu_ss.spef``                 parasitics of the top        SS         both    ``make views``
``yarrow_vmu_tt.spef``                 parasitics of the top        TT         both    ``make views``
``yarrow_vmu_ff.spef``                 parasitics of the top        FF         both    ``make views``
``yarrow_vmu_func.sdc``                constraints, mode func       SS         on      ``make views``
``yarrow_vmu_vx_off.sdc``              constraints, mode vx_off     SS         off     ``make views``
``yarrow_vmu_shift.sdc``               constraints, scan shift      SS         on      ``make views``
``yarrow_vmu.upf``                     power intent                 all        both    ``make views``
``vmu_slice.lef``                      slice abstract               all        on      ``make release``
``vmu_slice_ss.lib``                   slice timing view            SS         on      ``make release``
``vmu_slice_tt.lib``                   slice timing view            TT         on      ``make release``
``vmu_slice_ff.lib``                   slice timing view            FF         on      ``make release``
====================================== ============================ ========== ======= ==================

The timing views are written one corner to a session, because with
several corners loaded each view takes the slow clock-to-output. They
carry no driving cell and no derate, which the chip adds itself. Their
average clock-to-output is 822.2 ps at SS, 572.7 ps at TT and 432.0 ps at
FF with the rail on, and 813.9, 566.4 and 426.8 ps in the vx_off views
(``top_views_4``, the same as in ``top_views_3``). The vx_off views hold the clamps closed and the slice
clocks stopped, as mode vx_off does, so their lane and command inputs and
the scan ports of chains 0 to 31 have no arc and no path runs through a
slice.

A few things that Liberty can't carry matter when timing against the
views:

* ``por_n``, ``rst_n``, ``csr_rst_n`` and ``vx_pwr_ack`` show setup and
  hold arcs to ``clk``. They are asynchronous, and the SDCs bound them
  with a maximum delay instead (section Port budgets).
* The register port's arcs refer to ``clk``, while its registers capture
  on ``lite_clk``, which rises on every second ``clk`` edge.
* ``scan_out[0]`` to ``[31]`` show clock-to-output arcs in the func
  views, although they stay 0 while ``test_mode`` is low, because the
  slice's views can't pass that constant on.
* The cell's ``area`` is the sum of its instances' areas (42,541.9 um2
  in ``top_views_3``), not the outline's 92,065.6 um2.
* The views hold 569 drivers without a load (``top_views_4``). They are
  the open outputs of the top's 556 unused spare cells other than the
  ties (16 in each of its 35 groups, less the four that Release 1.2
  uses), the two inverters that the change left without a load
  (``_060863_`` and ``_060922_``), and 11 unused carry outputs (``CON``)
  of full adders. Nine of these carries drive a net with no load, and
  two are left unconnected.

The SDCs are the sign-off mode files, resolved on the routed top at SS
into one plain file each. Each port budget refers to the clock pin of one
register near the mean clock arrival (for ``clk`` in every mode, that
of ``u_dma.g_answer[1].u_fifo.entries[107]`` in ``top_views_3`` and
``top_views_4``, whose SDC files are the same), so the
SDCs go with the netlist and the SPEF, not with the Liberty views. They
keep the driving cells, loads and derates of the mode files. ASAP7 has one set of extraction rules, so the
three SPEF files are the same extraction. In ``top_views_4`` they hold
the same 68,103 nets (68,101 in ``top_views_3``, before the change) with
the same total capacitance on every net.

Outline and pins
----------------

The block is a rectangle of 323.514 x 284.580 um (``release_1_1``). The
LEF blocks the layers M1 to M9 over the whole outline, so the chip routes
around the block and not over it. No shape of the GDS may cross the
outline at either level, so the chip needs no keep-out around the block,
and the views' GDS check fails on any shape past the die (Project
checks, section GDS outline). In ``top_views_3`` every shape lies inside
the die at both levels, from (0, 0) to (323.514, 284.580) um at the top
and to (123.498, 123.660) um in the slice. The top's rows stop one row (0.27 um)
short of the north and south edges, and the M9 supply straps 0.261 um
short. A routing blockage 0.06 um wide runs along the ends of both arms
on M3 to M6, leaving out the layers of that edge's pins.

===== ===================== ===== ===== ===== ================== ================
edge  ports                 pins  M5    M7    x span (um)        source
===== ===================== ===== ===== ===== ================== ================
north ``lane*``, ``cmd_*``  1,191 680   511   124.944 to 199.008 ``release_1_1``
south the rest              556   321   235   124.944 to 199.008 ``release_1_1``
===== ===================== ===== ===== ===== ================== ================

The pins sit on every second track and reach 0.216 um into the block. M5
pins are 0.024 x 0.216 um at a 0.096 um pitch and M7 pins 0.032 x
0.216 um at 0.128 um, with gaps where the spine's M5 straps end. ``clk``
enters on M7 at x = 176.976 um on the south edge, and the resets,
``lite_phase``, the regulator handshake and ``test_mode`` lie between
x = 172.5 and 176.8 um. The LEF gives the place of each pin.

Supplies, straps and bumps
--------------------------

====== ====== ===================== ========= ========= =====
net    domain feeds                 M9 straps M8 straps bumps
====== ====== ===================== ========= ========= =====
VDD_AO PD_AO  spine, staging SRAMs  39        34        5
VDD_VX PD_VX  the four slices       38        34        12
VSS    both   all cells and macros  38        33        18
====== ====== ===================== ========= ========= =====

The straps are counted on the LEF of ``top_views_3``. The bumps are
counted in the grid stage of ``release_1_1``.

Both supplies run at the corner's core voltage (0.63 V at SS, 0.70 V at
TT, 0.77 V at FF), so no signal needs a level shifter. The supply pins
are the M9 straps (vertical) and the M8 straps (horizontal) across the
block. They are 1.8 um wide and 1.0 um apart, in groups of the three nets
every 8.4 um, centred at 2.0 + 8.4k um (VDD_AO), 4.8 + 8.4k um (VDD_VX)
and 7.6 + 8.4k um (VSS), in x for M9 and in y for M8. Below them the
spine is strapped on M7 every 10.8 um and on M5 and M6 every 5.4 um, and
each slice's grid ends on M6, where M7 straps of VDD_VX and VSS join it.
The two staging SRAMs stay at the sides of the spine's vertical arm, and
each has straps of its own over it, on M5 every 1.08 um, on M6 every
2.16 um and on M7 every 5.4 um, joined to the M8 straps. An SRAM takes
its supply on thin M4 stripes, and with the spine's straps alone its
current had to reach the grid through a single M5 strap.

The drop analysis of ``release_1_1`` fed the grid from 35 bumps on a
50 um grid centred on the crossing of the spine's arms (161.748,
142.290 um), each a 16 um pad that feeds the M9 straps of its net under
it. The GDS holds no bump or pad, so the chip's bumps must stand at these
places, or the drop must be analysed again. Rows are y and columns x, in
um:

======= ======= ======= ======= ======= ======= ======= =======
y, x    11.748  61.748  111.748 161.748 211.748 261.748 311.748
======= ======= ======= ======= ======= ======= ======= =======
242.290 VSS     VDD_VX  VSS     VDD_AO  VSS     VDD_VX  VSS
192.290 VDD_VX  VSS     VDD_VX  VSS     VDD_VX  VSS     VDD_VX
142.290 VSS     VDD_AO  VSS     VDD_AO  VSS     VDD_AO  VSS
92.290  VDD_VX  VSS     VDD_VX  VSS     VDD_VX  VSS     VDD_VX
42.290  VSS     VDD_VX  VSS     VDD_AO  VSS     VDD_VX  VSS
======= ======= ======= ======= ======= ======= ======= =======

Power domains and clamps
------------------------

The UPF has two domains that share VSS: PD_AO, the top on VDD_AO, and
PD_VX, the slices ``u_slice0`` to ``u_slice3`` on VDD_VX. The package
regulator switches VDD_VX, so the block has no switch cell. ASAP7 has no
isolation cell, so the isolation is 1,258 kit AND2 gates in the top's
RTL, all enabled by the sequencer's clamp register (``clamp_pass``). The
UPF names them in two strategies, ISO_VX_OUT for the slice outputs and
ISO_LANE_IN for the lane and command inputs, whose drivers it puts on
VDD_VX, where the chip has the lanes and the cluster's command logic.
Timing constraints and power intent, section Power intent, says how much
of the file OpenROAD reads.

While VDD_VX is off, each clamp holds its output at 0:

============================== ====== ============================================
clamps                         bits   what the always-on logic sees
============================== ====== ============================================
``g_slice[N].u_clamp``         154    from slice N: no queue release, no response,
                                      stream port not ready, no stream data,
                                      ``idle`` low, scan outputs 0
``g_lane_clamp[N].u_clamp``    154    from lane N: no request and no vector store
                                      element, with address and data at 0
``u_cmd_clamp``                26     no command (``cmd_valid`` and the fields
                                      at 0)
============================== ====== ============================================

The top's outputs to the lanes and the command port come from VDD_AO.
Their valid and ready outputs stay low while the block is not running
(interface specification, section Power states), and an unpowered lane
input draws no current from them, so they need no isolation on the
chip's side. ``por_n`` closes the clamps at once, together with the fall
of ``vx_pwr_req``, and ``test_mode`` opens them.

Power sequencing
----------------

Software moves the block between off, parked and running through
PWR_CTRL, and the sequencer runs the steps between them (interface
specification, section Power states, and Power sequencer, section Steps
and timing). Edge 0 of a step is the ``clk`` edge at which the sequencer
leaves the stable state, and one cycle is 1 ns at 1.0 GHz.

========== ============================================= ============================== ===================
step       event                                         cycles after edge 0            ns
========== ============================================= ============================== ===================
park       ``cmd_ready`` and ``laneN_req_ready`` fall    0                              0
park       ``laneN_vst_ready`` falls                     once no vector store waits     as the stores drain
park       clamps close, ``srst`` rises                  8th idle edge in a row, 8      8 and more
                                                         with no traffic
park       slice clocks stop, state parked               4 after the clamps, 12 with    12 and more
                                                         no traffic
power off  ``vx_pwr_req`` falls                          0                              0
power off  state off                                     regulator's fall, then 3 to 4  regulator + 3 to 4
wake       ``vx_pwr_req`` rises                          0                              0
wake       state parked                                  regulator's rise, then 18 to   regulator + 18 to 19
                                                         19
start      slice clocks run, ``srst`` held               0                              0
start      ``srst`` falls                                8                              8
start      clamps open                                   10                             10
start      ports open, state running                     11                             11
========== ============================================= ============================== ===================

Running to off takes a park, one cycle in parked and a power off, and off
to running a wake, one cycle in parked and a start. With a regulator that
answers 20 ns after each change of the request, the example in Power
sequencer, section Example, parks in 18 cycles with traffic, powers off
in 23 and wakes in 38. After ``rst_n`` alone with the rail on, the
sequencer passes waking again with the full settling wait, so the ports
open 28 cycles after the first edge at which the synchronized reset is
low (16 of settling, one in parked and 11 of the start; 23.3 ns at
1.2 GHz).

The regulator handshake is asynchronous:

* ``vx_pwr_req`` leaves a register of the sequencer. Only ``por_n``
  clears it, ``rst_n`` leaves it alone, and ``test_mode`` holds it high.
* ``vx_pwr_ack`` enters a two-flop synchronizer, which passes a change at
  the pin on 2 to 3 ``clk`` edges later. Both wires are bounded to
  1,000 ps between the pin and the register, with no hold check.
* The regulator must raise the rail before it raises ``vx_pwr_ack``,
  drop the rail before it lowers ``vx_pwr_ack``, and hold ``vx_pwr_ack``
  steady until ``vx_pwr_req`` changes again.
* The sequencer waits 16 cycles (16 ns) after the synchronized
  acknowledge before the slices may start. A rail that needs longer to
  settle within its tolerance at the slices must delay its acknowledge.

Clocks
------

``clk`` runs at 1.0 GHz, with 30 ps of setup and 8 ps of hold uncertainty
in the constraints. The register port runs on ``lite_clk``, a 500 MHz
clock that the block makes from ``clk`` by passing one high phase in
two, so it is high for 500 ps in each 2 ns (60 ps of setup uncertainty).

The chip sets the phase of ``lite_clk`` with ``lite_phase``. It drives
``lite_phase`` high for one ``clk`` cycle in two, in the cycle that ends
on a rising edge of its 500 MHz clock, from a register on ``clk``.
``lite_phase`` enables the divider gate, so ``lite_clk`` rises on the
``clk`` edge that ends that cycle, together with the 500 MHz clock, after
any reset. No reset touches ``lite_clk``.

The four slices take their clock through matched branches. One buffer
at the die's centre drives the four slice clock gates, and each gate
drives a chain of five buffers along its arm to the slice's clock pin,
with the same cells and lengths of wire in each branch. Buffers ahead of
the top's own tree then bring the mean arrival at the top's registers to
that of the slices' registers. In the clock tree stage of
``release_1_1`` the four slice clock pins came within 1.5 ps of each
other at SS (404.3 to 405.8 ps).

The SRAM clock pins hang on the tree apart from the registers, each at an
aim over its level's mean register arrival. The staging SRAMs aim at that
mean (0 ps), because the AXI4 port budgets count from it, and the slices'
banks at about 25 ps after the slice registers' mean, which gives the
paths into the bank pins some time. The clock tree stage of
``release_1_1`` placed them at SS as follows:

======================== ========= ============== ================
SRAM clock pins          aim       registers'     SRAM clock pins
                                   mean (ps)      (ps)
======================== ========= ============== ================
staging SRAMs (4 pins)   +0 ps     359.3          341.5 to 353.1
slice banks (4 pins)     +25 ps    282.2          305.8 to 315.5
======================== ========= ============== ================

Clock arrival from the ``clk`` pin, in ps, on the layout of Release 1.1:

====================================================== ============== ============== ============== ===============
figure                                                 SS             TT             FF             source
====================================================== ============== ============== ============== ===============
registers of both levels, flat, earliest to latest     617.6 to 661.7 not run        330.4 to 359.0 ``release_1_1``
skew across the hierarchy, flops only (limit 100)      44.1           not run        28.5           ``release_1_1``
skew across the hierarchy, every clock pin (limit 100) 44.1           not run        33.0           ``release_1_1``
``lite_clk`` registers, earliest to latest             652.8 to 654.5 not run        349.9 to 351.7 ``release_1_1``
mean of the top's registers, no derate                 585.6          414.5          317.8          ``top_views_3``
clock tree in the func views, min to max               525.1 to 594.1 374.6 to 424.4 287.9 to 331.6 ``top_views_3``
====================================================== ============== ============== ============== ===============

The flat figures come from the project's skew check in mode func with the
5% derate of the mode files, on the sign-off extraction of both levels.
It ran at SS and FF only. The flops alone give 44,856 clock pins, and
every clock pin adds the 20 SRAM clock pins. At FF the latest of all is a
bank's pin in ``u_slice2`` (363.5 ps), which widens that skew. The views'
figures carry no derate. The earliest register at both corners is in the
response unit of ``u_slice3``, and the latest is in the crossbar's return
path at SS and in a queue of ``u_slice2`` at FF. Since the port budgets
count from the mean arrival at the block's registers, they hold as given
when the chip's registers at the other end of a port path see their clock
about as late.

Resets
------

Each reset is active low and enters a two-flop synchronizer on the clock
it resets as data, so the logic behind it sees the reset asserted and
released only at that clock's edges. With the pin falling between edges
*e* and *e* + 1, the ready outputs of the domain fall at edge *e* + 2
(*e* + 3 if the fall comes within the first stage's setup window), and no
port of the domain accepts a transfer from edge *e* + 3 (*e* + 4) until
the release (interface specification, section Clocks and resets, which
also says what a reset of one domain alone does). ``por_n`` also clears
``vx_pwr_req`` and the clamp register at once, through a synchronizer of
its own.

============= ================================================ ================================
reset         scope                                            minimum length
============= ================================================ ================================
``por_n``     everything, including ``vx_pwr_req`` and the     4 ``clk`` cycles with ``clk``
              clamps, which close at once                      running
``rst_n``     the ``clk`` domain: ports, crossbar, burst       4 ``clk`` cycles
              unit, DMA engine, sequencer, counters,
              IRQ_STATUS, but not ``vx_pwr_req``
``csr_rst_n`` the register port: PWR_CTRL, IRQ_ENABLE, the     4 ``lite_clk`` cycles (8 ``clk``
              AXI4-Lite handshake                              cycles)
============= ================================================ ================================

Each reset is bounded to 1,000 ps from its pin to the first stage of its
synchronizers (and to both stages of the rail request's synchronizer for
``por_n``), with no hold check. A fall that misses an edge is taken at the
next one, one cycle later.
``test_mode`` may change only while all three resets are asserted.

Port budgets
------------

A budget is the share of the period that the chip takes outside the
block, as input or output delay, counted from the mean clock arrival at
the block's registers. The minimum delay is 0 on each port, so each port
keeps its hold check. The constraints assume a ``BUFx4_ASAP7_75t_R``
driving each input and 4 fF on each output. The period is 1,000 ps in
func and vx_off and 10,000 ps in shift, and that of ``lite_clk`` is
2,000 ps.

================================ ============ ============ ============ ===================
ports                            clock        func         vx_off       shift
================================ ============ ============ ============ ===================
``lane*`` and ``cmd_*`` inputs   ``clk``      350 ps       clamped      350 ps
``lane*`` and ``cmd_*`` outputs  ``clk``      350 ps       350 ps       350 ps
``lite_phase``                   ``clk``      350 ps       350 ps       350 ps
``axi_*``                        ``clk``      500 ps       500 ps       500 ps
``csr_*`` but ``csr_rst_n``      ``lite_clk`` 900 ps       900 ps       900 ps, on ``clk``
``scan_in*``, ``scan_out*``      ``clk``      300 ps       300 ps       3,000 ps
resets and regulator handshake   none         1,000 ps     1,000 ps     1,000 ps
                                              maximum      maximum      maximum
``test_mode``, ``scan_en``       none         held at 0    held at 0    held at 1
================================ ============ ============ ============ ===================

The resets are ``por_n``, ``rst_n`` and ``csr_rst_n``, and the handshake
is ``vx_pwr_ack`` and ``vx_pwr_req``. In vx_off the lane and command
inputs end at closed clamps and are not timed. Timing constraints and
power intent, section Top port budgets, gives the reasons for each
budget.

The AXI4 R channel behaves as in Release 1.0 at the ports and keeps its
rate of one beat a cycle. ``axi_rready`` now ends at the registers of the
DMA engine's output buffer and no longer reaches the staging SRAMs' read
enables, so no port path ends at an SRAM pin (DMA engine, section
Size and timing).

Scan
----

The block has 44 scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 31 run through the slices, eight a slice (chain 8s + k in
slice s), and chains 32 to 43 cover the top. Each link inverts, because
ASAP7's scan flop has only QN, so a chain with an odd number of flops
inverts.

============================== ====== =======
chains                         flops  inverts
============================== ====== =======
8s + 0 to 8s + 6 of slice s    1,009  yes
8s + 7 of slice s              1,010  no
32 to 41                       1,046  no
42 and 43                      1,047  yes
============================== ====== =======

The lengths are those that the scan stage of ``release_1_1`` stitched at
each level.

The tester holds ``test_mode`` high for the whole test and changes it
only while ``por_n``, ``rst_n`` and ``csr_rst_n`` are asserted. With
``test_mode`` high the clock gates and clamps are open, the reset
synchronizers and ``srst`` are bypassed, the register port runs on
``clk``, and ``vx_pwr_req`` is held high, so VDD_VX must be on. The
tester holds the resets inactive while it shifts, since they then reach
the registers directly. ``scan_en`` high selects shift, which is
constrained at 100 MHz, and no capture mode is constrained. Each
``scan_out`` bit is 0 while ``test_mode`` is low. On the netlist of
Release 1.1 all 44 chains (1,009 to 1,047 flops) gave back a random
pattern in simulation with no wrong or unknown bit, and ``vx_pwr_req``
stayed high in each of the 1,143 shift cycles (``release_1_1``).

Spare cells and decap
---------------------

Both levels hold groups of spare cells for metal-only fixes. A group has
18 cells: two each of INVx2, BUFx2, NAND2x1, NOR2x1 and DFFHQNx1, one
each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 and DFFASRHQNx1, and
the TIELO and TIEHI that tie every input. Implementation flow, section
Spare cells and decap, says how the groups are placed. The spare flops are
plain flops and not scan flops. Their D and CLK sit on the group's
tie-low net and their set and reset on the tie-high net, so they are no
clock sinks and no chain runs through them. A fix that uses one must hang
its CLK on a nearby leaf of the clock tree.

Every spare cell is named ``spare_GROUP_CELL_N`` (``spare_xbar3_NAND2x1_6``
is a NAND2 of the group ``xbar3`` of the top) and its ties are the nets
``spare_GROUP_tie_low`` and ``spare_GROUP_tie_high``. ``get_cells
spare_*`` therefore finds the top's spare cells, and
``get_cells u_slice0/spare_*`` those of one slice. The cells are kept by
dont_touch, so they stay in the netlist and the views with their outputs
unconnected.

=========== ================================================ ====== ===== ====== =========== ==================
level       spare groups by unit                             groups spare decap  decap area  decap capacitance
                                                                    cells  cells              (est.)
=========== ================================================ ====== ===== ====== =========== ==================
vmu_slice   queues 8, stream 4, arbiter 1, response 2,       17     306   1,994  462.7 um2   8.6 pF
            banks 2
yarrow_vmu  crossbar 20, burst unit 8, DMA engine 4,         35     630   12,942 3,115.4 um2 58.2 pF
            register port 2, sequencer 1
=========== ================================================ ====== ===== ====== =========== ==================

The counts are those of ``release_1_1``, for one slice and for the top
alone, so the block holds 1,854 spare cells. The decap stands beside the
registers that switch most at peak, the stream logic and the banks' pins
in the slice and the crossbar and the DMA engine in the top. The kit's
Liberty has no decap cells, so the capacitance is counted as 0.62 fF for
each step of strength, and the decap is left out of the netlists.

Power and static drop
---------------------

================================================== ======== ===============
figure                                             value    source
================================================== ======== ===============
full load, whole block, TT (note 1)                169.3 mW ``release_1_1``
full load, standard cells of both levels, flat, TT 64.62 mW ``release_1_1``
parked with the rail on, standard cells, TT        0.760 mW ``release_1_1``
idle standard-cell power (limit 15%)               1.2%     ``release_1_1``
parked with the rail on, SRAM leakage, TT          2.32 mW  ``top_views_2``
================================================== ======== ===============

Note 1: the sign-off command's power of the testbench's workload, with
each slice at the 32.6 mW of its own sign-off in ``release_1_1`` and each
staging SRAM at the 3.46 mW that its view gives. The SRAM leakage comes from the
SRAMs' views.

The standard-cell figures come from the project's power check on the
extracted wires of both levels. The kit's Liberty has no decap cells, so
the check adds the decap's leakage to both activities as INVx1's leakage
at TT (51.2 pW) for each step of strength. That is an estimate of
0.0076 mW for the 20,918 decap cells of the block (``release_1_1``).

Static drop at peak power adds across the two levels. The requirement is
3% of each supply at 1.25 times peak, which is 2.4% at peak, and the top
was given 1.6% of it and the slice 0.8%. All figures come from the ir
checks of ``release_1_1`` at TT, the slice's VDD counted under VDD_VX.

======== ====== ======== ====== ====== ===============================
supply   top    slice    summed limit  worst point of the top
======== ====== ======== ====== ====== ===============================
VDD_AO   1.43%  none     1.43%  2.4%   10.0 mV at ``u_dma.g_stage[0]``
VDD_VX   1.36%  0.141%   1.50%  2.4%   9.5 mV at ``u_slice0``
VSS      1.36%  0.140%   1.50%  2.4%   9.5 mV at ``u_slice3``
======== ====== ======== ====== ====== ===============================

Estimates
---------

The SRAMs (``fakeregfile_128x64`` in the top, ``fakeram_256x64`` in the
slices) come with a typical view only, which each corner uses with a 10%
derate, and they have no layout in the GDS. The figures that rest on them
are estimates:

* the timing of paths into and out of the SRAMs at each corner. No port
  path starts or ends at an SRAM pin, so the views' arcs do not rest on
  them;
* the power of the SRAMs, which the drop analysis takes as 3 mW for each
  staging SRAM and 4 mW for each bank, and the power check of
  ``top_views_2`` takes from their views;
* the static drop, and the full-load and parked power figures above;
* DRC and LVS inside the SRAMs, which the empty cells leave unchecked.

Open items
----------

* At the 1.2 GHz grade, flat timing across both levels misses setup by
  6.5 ps in func at SS, from ``axi_wdata[73]`` into the DMA engine's beat
  register, where the block's own sign-off gives +5.8 ps; hold is met in
  every mode and corner (``g1200_route_42``). A chip that times the block
  flat should expect the AXI4 write data to be the worst ports at that
  grade.
* The sign-off command's release bars (``signoff run --release``) passed
  at both slices of Release 2.0 and have not been run at either top.

Release 1.2's metal-only change left two inverters of the top without a
load. Release 2.0's 1.0 GHz top is laid out anew from the RTL, with all
560 spare logic cells free; its views name 573 drivers without a net or
a load (566 at 1.2 GHz; ``release_2_0``, the views' netlist note), where section Views
gives Release 1.2's 569 and their kinds.

Both levels of both grades passed their full sign-off in
``release_2_0`` (``SIGNOFF PASS``, 28 and 30 checks at the 1.0 GHz slice
and top, 29 and 30 at the 1.2 GHz slice and top, with the frozen checks
against Release 1.2).
