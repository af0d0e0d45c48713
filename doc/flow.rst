Implementation flow
===================

Yarrow-VMU is laid out in two levels. The slice (``vmu_slice``) is a
hardened partition with four 256x64 bank SRAMs, routed on M1 to M6 with its
supply grid ending on M6. It is laid out once and placed four times,
mirrored, in the top (``yarrow_vmu``), which routes on M1 to M7 and carries
VDD_AO, VDD_VX and VSS on M8 and M9 from bumps. Both levels are closed at
SS (0.63 V, 100 C) at 1.0 GHz.

Each stage is a Tcl script under ``flow/`` that reads the database of the
stage before it and saves its own. The Makefile runs them, the slice first,
and redoes a stage only when the sha256 of its inputs changes. Settings are
kept per level in ``flow/settings/vmu_slice.tcl`` and
``flow/settings/yarrow_vmu.tcl``, grouped by stage. The tools behind each
step and their versions are listed in ``tools/README.rst``.

Stages
------

========= =================================================== ====================================== ==========
stage     script                                              result (under build/LEVEL)             target
========= =================================================== ====================================== ==========
synthesis ``tools/synth.tcl``                                 ``synth.v``                            synth
floorplan ``flow/floorplan_LEVEL.tcl``                        ``2_1_floorplan.odb`` and ``.def``     floorplan
grid      ``flow/pdn_LEVEL.tcl``                              ``2_2_pdn.odb``                        pdn
scan      ``flow/scan_swap.tcl``                              ``2_3_scan.odb``                       scan
placement ``flow/place.tcl`` and ``flow/scan_stitch.tcl``     ``3_place.odb``, ``.def`` and ``.v``   place
clock     ``flow/cts.tcl``                                    ``4_cts.odb``                          cts
routing   ``flow/route.tcl``                                  ``5_1_global_route.odb``,              route
                                                              ``5_2_route.odb``
ECO       ``flow/eco.tcl``                                    ``5_3_eco.odb``                        eco
final     ``flow/final.tcl``                                  ``final.odb``, ``.def``, ``.v``,       final
                                                              ``.spef``
GDS       ``flow/merge_gds.py``                               ``final.gds``                          gds
abstract  ``flow/abstract.tcl`` (slice only)                  ``vmu_slice.lef``, three ``.lib`` and  abstract
                                                              three ``.insertion``
views     ``flow/views_*.tcl`` (top only)                     ``views/``: GDS, LEF, six ``.lib``,    views
                                                              three ``.spef``, netlists, SDCs, UPF
========= =================================================== ====================================== ==========

Each target takes a level as a suffix too (``make route-vmu_slice``).

Synthesis reads the SS Liberty of the R, L and SL flavours and keeps every
register by name and polarity, so that the placed netlist can be proved
against the RTL. The AND cells of the clamps and the ICG cells of the clock
gates are kept as instantiated. The top is synthesized with ``vmu_slice``
as a black box, so its netlist instantiates the four slices, and the top's
layout reads the slice through its abstract.

The scan stage turns each DFFHQN into its SDFH twin of the same drive and
Vt, with SE on ``scan_en``. Flops with an asynchronous reset or set (the
rail request's synchronizer ``u_por_rail_sync``, the sequencer's
``vx_pwr_req`` and clamp registers) have no scan twin and stay out of the
chains. The four other reset synchronizers take their pins as data and
are plain DFFHQN, so the top's settings keep their stages out by name
(``scan_exclude``).

Placement first spreads the cells without timing, so that the chains can
be stitched by location. The flops are cut into as many vertical strips as
there are chains, from left to right in the order of the chains' ports,
and each strip runs up its left half and down its right half, so that both
ends lie near the scan ports on the bottom edge. Because SDFH has only QN,
every link of a chain inverts. A chain never ends on the first stage of a
``vmu_sync2`` synchronizer. ``scan_en`` then gets its own tree of BUFx4
cells, each driving at most 24 loads of one region, which timing-driven
placement keeps and repair may resize afterwards. The stage ends with
timing-driven placement, ``repair_design``, setup repair and detailed
placement, and reports setup and hold at SS with the flow SDC (5% derates,
30 ps setup uncertainty, ideal clocks). The spare-cell groups (section
Spare cells and decap) go in after timing-driven placement and ahead of
repair, so that repair and legalisation work around them.

Placement also puts a BUFx4 on every port once the chains are stitched,
because sign-off wants a buffer between each switching port and the
logic. The port buffers are kept by dont_touch, since setup repair would
take some of them out again.

From the clock tree on, every stage loads the SS and FF views together,
so that repair sees setup at SS and hold at FF in one session.

The clock tree stage builds the tree with the clock wires valued as M5,
which they are routed on, and a slew aim of 50 ps at SS on the whole
clock path, so that the clock pins stay under the kit's 60 ps at
typical. The SRAM clock pins are taken off before the tree is built,
because the tree builder would give them a tree of their own that clocks
them well ahead of the registers. Afterwards each hangs, through a BUFx8,
on a net of the tree below its old clock driver, so that it keeps its
clock gate. The net is the one whose arrival brings the SRAM's clock pin
nearest an aim over the registers' mean arrival: 0 ps in the top, where
the staging SRAMs take inputs straight from the AXI4 ports, whose budgets
count from that mean, and +25 ps in the slice, which gives the arbiter's
paths into the bank pins some time. The sixteen nets whose estimate comes
nearest are tried on each SRAM in the slice (eight in the top), and the
SRAM keeps the one whose arrival comes nearest. The buffer stands at that
net's driver, so the net carries one more input and not the long wire to
the SRAM, which had made the registers of one slice leaf 50 ps late
(``slice_route_4``).

In the top, each slice's clock comes from a clock gate of its own. The
gates move to mirrored places 4 um off the die's centre and come off the
tree before it is built. Afterwards one BUFx8 at the centre, fed by a
BUFx8 halfway from the ``clk`` port, drives the four gates, and each gate
drives five BUFx8 cells, the first beside it and the rest spread along
its arm to the slice's clock pin. The four branches thus have the same
cells and the same lengths of wire, and repair is kept off them, since it
had buffered two of them differently (``top_route_11``). The top's own
tree is shorter than a branch and the slice's insertion delay, so BUFx4
cells go in ahead of the tree's root until the top registers' mean
arrival meets the slices' registers. In Release 1.0 each slice pin had
instead taken BUFx4 cells at the pin, one at a time, until its registers
came within half a buffer's delay of the mean. In ``top_route_8`` all
four took three buffers, within 1.4 ps. In ``top_route_10`` the top's
mean arrival had grown to 606.6 ps, which put ``u_slice2`` 13.5 ps short
after three, so it took a fourth and ended 31 ps after the others, and
the skew across the hierarchy grew from 51.3 to 79.9 ps.

The stage then sets ``clock_tree_built``, reads the SDC again, so that the
port budgets follow the tree, and repairs setup and hold with a hold
margin of 10 ps in the slice and 5 ps in the top.

Routing uses M2 to M6 in the slice and M2 to M7 in the top, with M1 for
pin access. Global routing is followed by repair on the routed estimates,
an incremental global route, the decap cells and detailed routing. The ECO stage extracts
the routed wires, repairs the last setup, hold and limit misses on them,
and routes the changed nets again. Where a level sets
``hold_trim_setup``, it then looks at the worst path to each endpoint (a
register or an output port) under that setup slack and takes off a hold buffer on it whose every path keeps the buffer's
late delay plus ``hold_trim_hold`` of hold slack, or else gives the
buffer a faster Vt where the hold slack stays at ``hold_trim_hold``, in
up to three passes. Hold repair works in whole buffers, so an input with
a narrow window between its hold and setup checks can end up with more
delay than its hold needs. Hold repair also puts its buffers right behind
an input port where that fixes the most ends at once, which delays every
branch of a wide fanout for the sake of its shortest ones. For the ports
in ``hold_root_ports`` whose setup slack is under ``hold_trim_setup``, the
ECO therefore gives the chain of hold buffers behind the port a fast cell
(``hold_root_cell``) and then puts a buffer (``hold_leaf_cell``) on each
short branch that misses ``hold_margin``, at the input pin nearest its end
whose setup slack is at least ``hold_leaf_setup``, in up to four passes.
Where an end misses setup behind a chain of hold buffers on its own pin,
the chain goes and the end's short paths get such buffers instead, in up
to eight passes. The final stage fills the rest of the
rows with plain fillers (decap cells put in after routing can break
spacing to the wires beside them) and fails if the output of any
standard cell drives nothing, spare cells and a listed full adder's
unused carry aside (``flow/unloaded_outputs.tcl``), and at the 1.2 GHz
top one full adder's sum, named in the grade's settings, which repair on
the global routes rebuilt from other cells while the carry stayed in use
(``g1200_route_21``). It then writes the
database, the DEF, the netlist and the SPEF, and reports timing on
extracted wires. The scan stage removes the cells that drove the scan
outputs before it took them over (a buffer and the tie cell behind it),
which Release 1.0 had left in place. The GDS is merged with
KLayout from the final DEF with the platform's layer map. Every cell stays
an instance of the kit's own layout, the fakeram and fakeregfile cells
stay empty, and the top takes the slice from the slice's own GDS.

The abstract stage writes the slice's LEF and one timing view per corner
from the routed slice, each in a session of its own, from
``constraints/vmu_slice_abstract.sdc``, which has no
``set_driving_cell``. Beside each view it writes the mean clock arrival
at the slice's registers (``vmu_slice_CORNER.insertion``), which the top's
tree balances against.

``make picture`` draws the floorplan pictures below from the routed DEF of
each level. A cell takes its unit from its hierarchical name, and a gate
that synthesis left without one takes the unit of most of its nearest
named neighbours. Buffers and clock cells that the flow put in are shown
as other.

The views stage writes the top's hand-off views from its routed database
in the same way, each Liberty in a session of its own corner, and checks
them against the netlist, the database and the kit. It reads the routed
databases without naming them as prerequisites, so it never starts a
layout run. The Yarrow-VMU integration notes list the views.

In the top, ``test_mode`` is held at 0 from the clock tree on. The flow
SDC leaves it free so that placement repairs the shift paths, but it is
constant in every sign-off mode, and its own paths to the outputs would
only cost buffers.

Slice floorplan
---------------

The core holds the synthesized cells, the growth of the scan swap and the
four banks at 54% utilization, with 9% more for the cells that placement,
the clock tree and hold repair add, as a square. For the frozen RTL that
is 3,891.5 um2 of cells, 588.5 um2 of scan growth (8,073 flops at
0.073 um2 each) and 2,809 um2 of banks, so the core is
7,289 x 1.09 / 0.54 = 14,713 um2, or 121.3 x 121.5 um on the site grid,
inside a margin of 1.08 um.

The four banks (16.72 x 42.0 um, pins on one 42 um side on M4) stand upright
along the top edge, away from the pins, as two facing pairs. In each pair
the left bank is mirrored (MY) and the right one is not (R0), so both pin
edges face a bank column of 15 um that holds the read and write muxes and
the hold buffers. The row of banks needs 4 x 16.72 + 3 x 15 = 111.9 um,
which the square's width covers. The gap between the pairs takes the rest
of the width (19.3 um in ``slice_place_1``), and the queues lie between the
banks and the pins. Rows stop 1.08 um from each bank.

All 340 ports lie on the bottom edge on M5. In the top-left copy that edge
faces the spine's horizontal arm, and the top mirrors the other copies so
that theirs do too.

.. figure:: slice_layout.png
   :width: 640
   :alt: routed slice: four banks along the top edge, queues below them, the stream logic near the pins

   The routed slice of Release 1.2 (run ``release_1_2``), its cells coloured by unit and
   its pins along the bottom edge. The store match has no registers, so its
   gates take the colour of the registers beside them.

Top floorplan
-------------

The die is a 2x2 array of slices around a cross-shaped spine. The
top-left slice is placed as laid out (R0), the top-right one mirrored about
the vertical axis (MY), the bottom-left one about the horizontal axis (MX)
and the bottom-right one about both (R180). The slices abut the arms, so
there is no channel between slices outside the spine, against a limit of
12 um.

The arm widths are computed by the floorplan script from the netlist's
counts and the layers' track pitches:

- The north edge carries the lane and command ports (1,191 pins) and the
  south edge the rest (556 pins), all within the vertical arm. On every M5
  (48 nm) and M7 (64 nm) track that would be 36.5 pins a um and 32.7 um
  for the north pins. A pin on every track left 199 router markers at the
  edges (``top_route_2``), so the pins keep a free track between them. The
  spine's M5 straps run out to the edges, and a pin beside a strap's end
  broke its end-of-line rules (``top_route_3``), so pins also stay 0.1 um
  clear of each strap pair, a tenth of the edge. With 2% more for the
  slots that the pin placer leaves at a span's ends, and 1 um kept free at
  each end of the span (``top_route_5``), the north pins need 76.5 um.
- All 1,747 north and south signals run along the vertical arm on M3, M5
  and M7 (64.2 tracks a um). With half of the tracks usable for these
  routes the arm needs 54.4 um, so the pins set it at 76.52 um.
- Each slice had 339 signal pins. The 678 of one side run along the
  horizontal arm on M4 and M6 (36.5 tracks a um), half usable, which gives
  37.26 um.

With slices of 123.5 x 123.7 um this gives a die of 323.5 x 284.6 um
(323.514 x 284.580 um in run ``top_route_10``). The slice's ``flush`` pin,
which came after Release 1.2, would take the horizontal arm one row
higher by the count, so both grades now keep the arms of Release 1.2
(``fixed_arms``, 76.518 and 37.260 um), and with them its outline.

Nothing of the top's GDS may cross that outline, so that the chip needs no
keep-out around the block. The cells of an edge row draw their gate cut
22 nm and their rails 9 nm past their boundary, and the grid's vias on a
rail at the edge reached 23 nm past it (``top_views_2``). The core
therefore stops one row (0.27 um) short of the north and south edges,
which keeps the rows' pattern on the M2 tracks, and the grid's straps end
at the core. The slices reach the die's edges, past the core, so they are
placed through the database rather than by the macro placer, which keeps
macros inside the core. The router had reached a few pins at their outer
end, where the via's enclosure on M3 and M4 crossed the edge, so the pins
are 0.216 um deep and a blockage 0.06 um wide runs along the ends of both
arms on M3 to M6, leaving out the layers of that edge's pins. The die
area stays 92,066 um2 (goal 92,500), and the rows lose 2 x 0.27 x 76.5 um
of the vertical arm. The slice's GDS lies inside its outline as it is,
because its rows stand 1.08 um inside it. The slice pins lie on M5 tracks, so a copy mirrored
about the vertical axis would have them half a track off the top's
tracks, where the router finds no access (``top_route_1``). Those copies
move toward the arm by 0.024 um. The two staging SRAMs (8.36 x 33.6 um) stand upright
at the south end of the vertical arm, 20.25 um above the die edge, one
against each side (MY on the left, R0 on the right), so their pin edges
face the DMA logic between them. Each lies between a VSS bump over the
slice beside it and the VDD_AO bump on the arm's centre line. Placed back
to back under that VDD_AO bump instead, they took VDD_AO down to 1.0% but
VSS up to 1.6%, because both SRAMs then drew their ground current at one
spot far from every VSS bump (``top_ir_1``).

.. figure:: layout.png
   :width: 640
   :alt: routed top: four mirrored slices around the cross-shaped spine

   The routed top of Release 1.2 (run ``release_1_2``), with the spine's cells coloured by
   unit, each slice drawn as its outline and banks, and the pins on the
   north and south edges.

Power grid
----------

Static IR drop adds across the levels, so the limit of 3% at 1.25 times
peak (2.4% at peak) is shared out: 0.8% of each supply at peak in the slice
and 1.6% in the top.

The slice's standard cells sit on M1 and M2 rails (0.018 um, every two
rows). M5 straps (0.12 um) and M6 straps (0.288 um), both every 2.7 um,
take them up to the M6 pins where the top connects. Each bank has its own
M5 straps over it that join its M4 supply stripes to the M6 straps.

In the top, the spine's rails on VDD_AO and VSS are strapped on M5 and M6
every 5.4 um and on M7 (0.544 um) every 10.8 um. Over each slice the M7
straps carry VDD_VX and VSS down to the slice's M6 pins. These straps use
about 10% of the M7 tracks, which are the only top routing over a slice,
so they are not denser than the drop needs. M8 and M9 carry no signals,
and M9 is thin, so their straps of 1.8 um carry all three nets in groups
every 8.4 um, as close as the kit's width limit (2 um) and spacing (1 um)
allow. Vias between M6 and M7 use a cut pitch of
0.078 um and between M8 and M9 of 0.114 um, which the kit's spacing rules
need.

Each staging SRAM takes its supply on M4 stripes of 0.096 um across its
width, one every 0.768 um for each net. With only the spine's straps over
it, its current climbed through one M5 strap and the M6 straps at its
edges, and the SRAM read 2.12% on VDD_AO and 1.96% on VSS, 7 mV more than
the cells beside it (``top_route_8``). Over the SRAMs the grid therefore
has its own straps, M5 every 1.08 um, M6 every 2.16 um and M7 every
5.4 um, joined to the spine's M8 straps. That took the drop to 1.43% on
VDD_AO and 1.36% on VSS (``top_ir_1``).

The grid stage also lays out the bumps and prints them. They stand on a
50 um grid centred on the crossing of the arms, VDD_AO or VSS over the
spine and VDD_VX or VSS over the slices, in a checkerboard (5 VDD_AO, 12
VDD_VX and 18 VSS bumps). Each bump's pad is 16 um across and feeds every
M9 strap of its net under it, so the stage prints five points along each
such strap over the pad's length, 325 points in all. ``make bump-sources``
writes them into ``signoff/yarrow_vmu.toml`` as the supplies' sources.
With one point a bump on the earlier 1.6 um straps every 16.7 um the drop
read 8.3% on VDD_AO and 10.2% on VDD_VX (``top_route_7``).

``make ir-estimate`` gives a first figure for the slice. On the database
of ``slice_place_1``, with inputs toggling at 0.2 of the clock and no
clock tree, the slice drew 29 mW at SS (11.3 mW of it in the banks, by
their views) and dropped 0.54% on VDD and on VSS, fed at its M6 pins. The
plan counts 16 mW for the four banks, and the clock tree is still to
come, so at peak the drop will come near the slice's 0.8%. The sign-off's
ir check measures both levels against these budgets.

Spare cells and decap
---------------------

Both levels hold groups of spare cells for metal-only changes after
tapeout. A group has 18 cells: two each of INVx2, BUFx2, NAND2x1, NOR2x1
and DFFHQNx1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 and
DFFASRHQNx1, and a TIELO and a TIEHI that tie every input. The kit has no
mux cell, so AO22 and a spare inverter build one. The x1 sizes are the
smallest that the flow allows. The spare flops are plain flops and not
scan flops, since the scan swap runs before they are placed. Their D and
CLK sit on the group's tie-low net, so they are no clock sinks, and their
set and reset on the tie-high net. A fix that uses one cuts the ties,
hangs CLK on a nearby leaf of the tree and wires D; the flop then has no
scan. Every spare cell is named ``spare_GROUP_CELL_N``, the tie nets
``spare_GROUP_tie_low`` and ``_tie_high``, and all of them are kept by
dont_touch through repair, the clock tree, routing and fill.

The groups sit at the centres of clusters of each unit's registers (for
the banks, of their signal pins), which a k-means from a fixed start
finds, so a rebuild gives the same places. Each group is on the rail of
its region: VDD_AO in the spine and the slice's own supply, VDD_VX at the
top, in the slice. One percent of a level's cells, in groups of 18, gives
the counts below.

=========== ================================================ ====== ===== ==============================
level       groups by unit                                   groups cells farthest register from a group
=========== ================================================ ====== ===== ==============================
vmu_slice   queues 8, stream 4, arbiter 1, response 2,       17     306   26.3 um (stream)
            banks 2
yarrow_vmu  crossbar 20, burst unit 8, DMA engine 4,         35     630   33.1 um (burst unit)
            register port 2, sequencer 1
=========== ================================================ ====== ===== ==============================

The counts and distances are those of ``release_1_1``: 306 of 29,285
routed cells in the slice (1.0%) and 630 of 66,864 in the top (0.94%).
The farthest register of each unit from its nearest group lies 12.6 to
26.3 um away in the slice and 20.4 to 33.1 um away in the top.

Decap goes in before detailed routing, so that the router sees it
(figures of ``release_1_1`` below). Half
of each free gap of a row within 5 um of the registers of the units that
switch most at peak takes decap cells, widest first (DECAPx10, x6 and
x4): the crossbar and the DMA engine in the top, and the stream logic
and the banks' pins in the slice. Plain filler fills the rest at the
final stage. The kit's Liberty has no decap cells, so their capacitance is
counted as 0.62 fF for each step of strength (the input of an INVx1), and
their leakage is not in the power analysis. The idle power check adds it
by estimate, each step of strength at the leakage of INVx1 at TT
(51.2 pW), which gives 0.0076 mW for the block's 20,918 decap cells in
``release_1_1`` (Project checks, section Figures).

=========== ====== =========== ===================== ===========================================
level       cells  area        capacitance (est.)    where
=========== ====== =========== ===================== ===========================================
vmu_slice   1,994  462.7 um2   8.6 pF                stream 7.8 pF, banks' pins 0.8 pF
yarrow_vmu  12,942 3,115.4 um2 58.2 pF               crossbar 44.0 pF, DMA engine 14.2 pF
=========== ====== =========== ===================== ===========================================

Utilization counts the logic's cells and the spare cells, but not decap,
filler or taps.

Metal-only changes
------------------

Release 1.2 kept the base layers of Release 1.1 (commit 32f84cf) and made
its functional change in metal and via layers alone, from the spare cells
above, on the routed and filled top of that release. Release 2.0 lays
every layer out again, so this flow now builds Release 1.2 as the
reference for the outline and pins of both grades, and stays for the next
such change. ``make release-1-2`` builds it:

1. The base. ``git archive`` takes the tree of commit 32f84cf into
   ``build/base/src``, and its own make builds both levels there
   (``make gds``), from its own files and with the same thread count. The
   rebuild equals Release 1.1: the DEF, netlist and SPEF of both levels
   have the same bytes, and the GDS differ only in the dates of their
   records (``scripts/gds_compare.py``: no layer differs).
2. The slice. Release 1.2's slice is the base's, copied into
   ``build/release_1_2/vmu_slice`` with its LEF and timing views.
3. The change. ``flow/metal_eco.tcl`` reads the base's ``final.odb`` and
   the change list (``eco/release_1_2.txt``) and writes
   ``build/release_1_2/yarrow_vmu``.
4. The GDS, merged as at the final stage, and ``make release-1-2-compare``,
   which compares the base's GDS with the release's cell by cell and
   layer by layer. It fails on any change at the slice and on any change
   at the top outside the metal, via and pin layers. A via that moved
   counts on both metals and its cut layer. It is shown to fail when only
   M1 is allowed.
5. The slack of the changed paths, from ``csr_awaddr`` to the B response
   flops and from ``csr_araddr`` to the R flops, for the base and the
   release at SS and FF, each in a session of one corner
   (``flow/eco_paths.tcl``, ``build/release_1_2/yarrow_vmu/eco_paths.txt``).

The change list is a plain text file, a line per entry:

- ``spare MASTER near INSTANCE PIN=NET ...`` takes a free spare cell of
  that master. A spare is free while its outputs drive nothing and its
  inputs sit on its group's tie nets. The groups are searched by their
  distance from ``INSTANCE``, the register port's groups (``csr*``)
  first, then all others. Each ``PIN=NET`` cuts that pin from the tie net
  and joins it to the net, which is made if it does not exist yet. Inputs
  that are not named stay tied, so an AO22 with B1 and B2 tied low is an
  AND2.
- ``move INSTANCE/PIN NET`` moves an input of an existing cell to a net.
- ``unloaded INSTANCE/PIN REASON`` names an output that the change leaves
  without a load. The cell stays where it is, and the stage's check of
  unloaded outputs allows it with that reason.

The stage prints each spare that it takes, with its group and its
distance from the instance, the nets that it touched, and the spares left
free in each group. It clears the touched nets' wires, lets the global
router update their routes in one incremental session and routes them
again in detail. The other wires are loaded as they are. No repair
command runs, and nothing is placed, moved or resized, so a path that
misses timing has to be mended in the change list, by another spare
cell or a shorter route. The stage then checks the unloaded outputs and
writes the database, DEF, netlist and SPEF as the final stage does.

For such a change, the sign-off configuration gets a ``[frozen]`` section
that starts from the base's top DEF and keeps its base layers,
placement, clock tree, ports, pins, pin order and outline, and its
equivalence check compares with the synthesis of the changed RTL. Release
1.2's configuration did so (commit 1abb1ad). From Release 2.0 on, the
frozen section of every configuration starts from Release 1.2's DEF in
``build/release_1_2`` and keeps only the ports, pins, pin order and
outline.

To write the next change:

1. Find the logic to change in the base's netlist
   (``build/base/src/build/yarrow_vmu/final.v``). Follow the flop's D
   input back to the gate whose input carries the old function, and list
   the nets that already hold the terms that the new function needs.
   Synthesis keeps register names, so the flops are found by their RTL
   names.
2. Build the new function from the spare masters (INV, BUF, NAND2, NOR2,
   AOI21, OAI21, AOI22, OAI22, AO22 and the flops) and write a ``spare``
   line for each cell and a ``move`` line for each input that takes the
   new net. Name new nets ``eco_*``. List each output that loses its last
   load.
3. Change the RTL in the same way, point ``RELEASE_BASE`` at the base
   commit and the change list at the new file, and run
   ``make release-1-2`` and ``signoff run`` with the frozen section above
   and ``--only frozen,equiv,rtl`` before the whole sign-off. A wrong net shows in equiv as a failed register.
4. If the changed paths miss timing, take a spare from a nearer group
   (a ``near`` instance closer to the endpoint) or split the load with a
   spare buffer, and write that into the list too.

A spare flop needs its CLK moved from the tie net to a leaf of the clock
tree beside it, and its D to the new logic. It has no scan.

Speed grades
------------

The 1.2 GHz grade runs the same stages from the same RTL into
``build/grade_1200`` (``make grade-1200-TARGET``). Make passes
``GRADE=_1200`` and the grade's folder to every stage, which then reads
the grade's constraint files and ``flow/settings/LEVEL_1200.tcl``. Those
settings source the shared ones and change only this:

=============================== ========================================================
setting                         what it does at the grade
=============================== ========================================================
``place_constants``             ``test_mode`` held at 0 from placement on, after the
                                port buffers
``port_buffer``,                the top's port buffers and kept clamp, bypass and
``kept_cell_vt``                enable cells in SLVT
``block_chain_buffers``,        three BUFx12f on each slice's clock branch in place
``block_delay_buffer``          of five BUFx8, for about 60 ps less latency
``gate_clock_delays``           one buffer ahead of the DMA engine's clock gate, for
                                ``axi_rready`` into the output buffer
                                (``g1200_route_15``)
``block_arrival_offset``        the top's registers aim 18 ps before the slices'
                                estimated arrival, which came out 16 ps late once
                                routed (``g1200_route_39``)
``hold_trim_setup``,            the routed ECO takes a hold buffer off, or gives it a
``hold_trim_hold``              faster Vt, on paths under 10 ps of setup where the
                                hold slack through it allows, keeping 5 ps
                                (``g1200_route_18`` and ``g1200_route_19``)
``hold_root_ports``,            behind ``axi_rready``, the routed ECO speeds up the
``hold_root_cell``,             hold buffers and gives the short branches their own,
``hold_leaf_cell``,             where they have 10 ps of setup slack
``hold_leaf_setup``             (``g1200_route_28`` to ``g1200_route_36``)
``unloaded_outputs_more``       the sum output of a full adder that repair rebuilt
                                from other cells may stay open
=============================== ========================================================

The 1.0 GHz grade builds the same way into ``build/`` with the shared
settings alone (``make release``), from the same RTL. At both grades the
slice keeps Release 1.2's core of 121.338 x 121.500 um (``fixed_core``)
and places every pin from ``flow/pins/vmu_slice.tcl``, written by
``scripts/pin_file.py`` from Release 1.2's DEF, in place of the pin
placer, which orders pins by the netlist. The ``flush`` pin, which the
slice gained after Release 1.2, has a file of its own
(``flow/pins/vmu_slice_flush.tcl``), on the free M5 track between
``mt_rsp_data[44]`` and ``mt_req_wdata[6]``. The top of both grades
places its pins from ``flow/pins/yarrow_vmu.tcl``. ``make
release-compare`` holds the 1.0 GHz grade to Release 1.2 (the slice's
LEF and DEF, where only ``flush`` may be new, and the top's DEF with its
M8 and M9 straps).

The top's outline, slice and SRAM places, grid and bumps follow from the
shared settings and the slice's outline, so they come out as in Release
1.2. ``make grade-1200-release-compare`` holds the 1.2 GHz grade's levels
to the 1.0 GHz grade's: the
slice's LEF and the top's view LEF, each level's die and pins, the top's
M8 and M9 straps and the sign-off bump feeds (``scripts/grade_compare.py``),
with a case that moves the slice's ``clk`` pin by 0.288 um and must fail
on it. The grade's sign-off configurations add a frozen check of ports,
pins, pin order and outline against Release 1.2's DEF.

Checks
------

``make ci-flow`` takes the slice through placement and then runs
``flow/ci_checks.tcl``, which fails on an SDC line that matches nothing, an
unconstrained endpoint, a macro that is not fixed, lies outside the core,
is off the manufacturing grid or overlaps another, and a supply pin
without a net or a grid with a fault. It then proves the placed netlist
against the RTL with the equivalence job.

``make check-floorplan`` holds the placed slice and the flow's settings to
the floorplan and scan targets, and shows the check failing on
``tests/cases/slice_macro_orientation.def``, whose second bank is flipped.
``make check-floorplan-yarrow_vmu`` checks the top.

====================== ======================================================= ===============================
target                 rule                                                    source
====================== ======================================================= ===============================
slice utilization      54% within 3 points, cells, taps and macros over core   plan, tolerance below
keep-outs              no row within 1.08 um of a macro                        settings
pin sides              slice pins on the bottom edge; top pins on the north    plan
                       or south edge within the vertical arm
macro orientation      banks MY, R0, MY, R0 with a 15 um column in each pair;  plan
                       slices R0, MY, MX, R180 by quadrant
scan chains            ``SLICE_CHAINS`` or ``TOP_CHAINS`` chains traced from   ``rtl/vmu_pkg.sv``, plan
                       port to port, each at most 1,050 flops
routing layers         slice M6 for signals and supply, top M7 for signals     locked limits
channels               vertical arm at least 33 um, other gaps between slices  plan
                       at most 12 um
====================== ======================================================= ===============================

The utilization tolerance is 3 points because the outline is fixed from
the synthesized area before repair, the clock tree and hold buffers add
their cells. The floorplan allows 9% for them, so the placed slice sits at
51.4% and the routed one at 55.5% (``slice_route_3``). The plan asks for chains
of about 1,000 flops, which we hold at 1,050, because the package fixes
eight chains for the slice's 8,073 flops.

``make early`` runs the early sign-off on the placed slice and on the top's
netlist.

Known gaps
----------

- Timing repair rebuilds logic cones, and nothing but ``dont_touch`` keeps
  a kit cell that the RTL instantiates. The clamps, the synchronizers'
  bypass gates and the clamp enable are kept that way at the top
  (``top_route_9``). The slice's clamps are kept as well, and the slice
  has no such gates.