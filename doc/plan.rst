Yarrow-VMU plan
===============

Yarrow-VMU is the vector-thread memory unit of one vector cluster of the
imaging-radar processor. A 32 KB scratchpad is interleaved by doubleword
over four slices, one per vector lane, so that slice n holds exactly what
lane n touches in a unit-stride access. The slices sit on the switchable
rail VDD_VX together with the lanes. The top, on VDD_AO, holds the lane
crossbar, the vector burst unit, the DMA engine with its AXI4 slave, the
AXI4-Lite register port, the power sequencer, the clamps and the clock
root. The process is ASAP7 and the core clock is 1.0 GHz, closed at SS,
0.63 V, 100 C.

What is seen at the ports and registers is in the Yarrow-VMU interface
specification. This document is the specification of the structure:
levels, units, pipeline, clocks, power intent, floorplan and the budgets
that follow from them. The units are described in their own documents:
the slice, the crossbar and burst unit, the DMA engine, the power
sequencer, the constraints and the flow.

Levels
------

======================= ============ ====================== =================== =======================
level                   module       instances              signal layers       supply layers
======================= ============ ====================== =================== =======================
slice (hardened block)  vmu_slice    u_slice0 to u_slice3   M1 to M6            M1 to M6
top                     yarrow_vmu                          M1 to M7            M7 to M9
======================= ============ ====================== =================== =======================

The slice is laid out once and placed four times, mirrored. Its RTL stays
in the top's design, instantiated with no parameter override. The sizing
parameter is ``QUEUE_DEPTH`` in ``vmu_pkg``, planned at 8 and accepted
from 4 to 12. Trial synthesis sets it (see the run records).

Units
-----

================== ====================== =======================================================
unit               module                 contents
================== ====================== =======================================================
slice              vmu_slice              microthread input register, eight per-tag queues,
                                          store-data buffer, stream input and skid, store match,
                                          bank arbiter with read-modify-write, four 256x64 banks
crossbar           vmu_xbar               lane request registers, per-destination queues,
                                          credits, epoch marks, range hold, per-lane return
                                          buffers
vector burst unit  vmu_burst              command register, row issue in lockstep, store
                                          element buffers, load return, DMA share of the
                                          stream port
DMA engine         vmu_dma                AXI4 128-bit slave, two 128x64 staging SRAMs used as
                                          one 128-bit buffer
register port      vmu_csr                AXI4-Lite slave on lite_clk, status, interrupt,
                                          performance counters
sequencer          vmu_sequencer          park, power off, wake and start; clamps, srst, slice
                                          clock enables, the rail request
clock root         vmu_clock_root         slice, lane-side and DMA clock gates, lite_clk divider
wrappers           vmu_bank_sram,         SRAMs, clock gates, clamps, reset synchronizers and
                   vmu_stage_sram,        the two-flop synchronizer
                   vmu_clock_gate,
                   vmu_clamp,
                   vmu_reset_sync,
                   vmu_sync2
================== ====================== =======================================================

Pipeline and latency
--------------------

Both sides of the slice boundary are registered. A request spends one
cycle in each stage below, so a result is sampled eight edges after the
request was accepted.

===== ================================= =====================================
cycle microthread load                  vector load
===== ================================= =====================================
1     lane request register             command register
2     crossbar and boundary register    burst unit issue register
3     slice input register              slice input register, store match
4     queue head, grant, SRAM address   skid head, grant, SRAM address
5     SRAM read                         SRAM read
6     slice output register             slice output register
7     clamp and top response register   clamp and top register
8     lane output register              lane output register
===== ================================= =====================================

The targets are 10 cycles for a microthread load and 8 for a vector
load, so the vector path has no spare stage and the microthread path has
two. The store match is the known critical path. It is computed in cycle
3, from the stream request in the slice input register against every
queue entry, into a mask of conflicting older entries that travels with
the request. In cycle 4 the grant only reads that mask and the queue
heads. A stale mask only holds a stream access one cycle longer, because
the set of older entries only shrinks.

Slice ordering
--------------

Inside a slice, age is fixed by arrival at its pins: a microthread request
that reaches the pins in an earlier cycle than a stream request is older,
and one in the same cycle or later is younger. The epoch bit and the range
hold make this equal to acceptance order at the top's ports, because every
older request reaches the slice at least two cycles before the row and
every younger one at least one cycle after it. The slice then keeps five
rules.

1. A stream load or store is held while an older queued microthread store
   to the same word has not written.
2. A stream store is held while an older queued microthread load to the
   same word has not read.
3. A queue head is not granted while an older stream access to its word
   is still in the slice, whether that access waits on its own store
   match or only behind the stream head, when either of the two is a
   store.
4. Within one tag, accesses complete in queue order. Between tags, order
   is free.
5. A read-modify-write is atomic against every other access to its word.

Rule 3 first read "an older held stream access". The protocol model
showed a younger microthread store overtaking an older stream load that
had a clear match but waited behind the stream head, so the rule now
covers every older stream access in the slice (Protocol models of the
slice ordering rules, section Counterexamples). The slice keeps, for each queue entry, a
wait bit for every older stream access of a conflicting kind to its word,
set when the entry arrives and cleared when that access completes.

Throughput
----------

A unit-stride stream moves one row, 256 bits, a cycle. Microthread loads
beside it are limited to one a slice a cycle by the slice (one
microthread load grant a cycle, so its response port needs no
back-pressure) and to one a lane a cycle by the lane's response port. The
crossbar buffers each lane's requests by destination slice, so a lane
whose head is blocked still sends to other slices. With uniformly random
slices, a single request register per lane would give about 2.6 accesses
a cycle, and the per-destination queues reach the three that the
requirements ask for.

The return buffer of each lane is sized by Little's law. At 0.75 loads a
lane a cycle and a loaded round trip from sending to delivery of about 8
to 12 cycles, 6 to 9 loads are in flight per lane. ``RETURN_DEPTH`` is 12,
which gave 3.37 loads a cycle in the crossbar's own sizing runs (see the
crossbar document). It must be a multiple of four: the up to four
responses of a cycle are written into consecutive entries, one per write
bank, and with 10 slots the entries after the wrap share a bank, so a
response was lost and an all-zero one delivered in its place.

Clocks
------

``clk`` enters on the south edge below the vertical arm of the spine.
Near the root it feeds the clock gates, each an ICG cell behind
``vmu_clock_gate`` with its test enable tied to ``test_mode``:

* one gate per slice, opened by the sequencer, so a parked scratchpad has
  no clock below the root
* one gate for the crossbar and burst unit, open while the slices run or
  drain and during reset
* one gate for the DMA engine, open while it has work or an AXI4 request
  is waiting
* the divider gate for ``lite_clk``, enabled by ``lite_phase``

``lite_clk`` is a generated clock on the divider gate's output. Its pulse
is high for half a ``clk`` period in every other period, and it rises
with the chip's 500 MHz clock whatever the reset history, because the
chip's phase input drives the gate's enable. Paths between ``clk`` and
``lite_clk`` are synchronous and timed. The skew target across the
hierarchy is 100 ps, measured flat.

Resets
------

``por_n``, ``rst_n`` and ``csr_rst_n`` each go through a
``vmu_reset_sync``, which takes the pin as data, so that the reset is
asserted and released at clock edges. Behind the synchronizers every flop
sees its reset only as a synchronous one, so a reset asserted close to a
clock edge can never upset logic that stays out of reset. ``por_n``
resets everything. Only two registers take it asynchronously, through a
synchronizer of their own that asserts asynchronously: the rail request
``vx_pwr_req`` and the clamp register, so that the clamps close in the
same instant as the rail request falls.
The slices see only ``srst``, a synchronous reset from the sequencer,
held for 8 cycles with their clocks running on every start, and
``flush``, which the sequencer raises for 20 cycles after a reset that
finds them running, so that they finish every stream request they have
taken before ``srst`` (Power sequencer, section Resets).

Power intent
------------

Two domains share VSS: PD_AO (the top, VDD_AO) and PD_VX (``u_slice*``,
VDD_VX). The package regulator switches VDD_VX, so there is no switch
cell. ASAP7 has no isolation cell, so every slice output is clamped to 0
by an AND gate in the top (``vmu_clamp``, one kit AND2 cell a bit, kept
through synthesis), and every lane and command input, which also comes
from VDD_VX, is clamped the same way before it reaches always-on state.
The UPF (upf/yarrow_vmu.upf) names these gates as parent-side isolation.

================================ ======= ====================================
clamped signals                  count   enable
================================ ======= ====================================
slice outputs, each slice        154     sequencer clamp register
lane inputs, each lane           154     sequencer clamp register
command inputs                   26      sequencer clamp register
================================ ======= ====================================

Parked with the rail on, the slice clocks are stopped at the root gates
and the lane-side gate is closed, so only the register port, the
sequencer and the idle DMA gate's root toggle. The idle standard-cell
power target is 15% of full load.

The sequencer's timing, which is handed over, is in the interface
specification (section Power states) and in the power sequencer
document.

Scan
----

Full scan: every flop but the reset synchronizers and the two
power-control registers is a scan flop (ASAP7's SDFH has only QN, so
chains invert). Each slice has 8 chains (``SLICE_CHAINS``) on ports in its
RTL, and the top has 12 of its own (``TOP_CHAINS``), 44 chains at the top's ports, so that
no chain holds more than about 1,000 flops. No chain ends on a
synchronizer's first stage. ``test_mode`` opens every clock gate,
bypasses the reset synchronizers and ``srst``, opens every clamp and holds
``vx_pwr_req`` high, since VDD_VX is on in every test mode.

Floorplan
---------

The die is a 2x2 array of slices around a cross-shaped spine. The
top-left slice is placed as laid out and the others are mirrored about
the vertical axis, the horizontal axis or both, so every slice's pin edge
faces the horizontal arm.

Slice outline. The first estimate is 24,000 cells (about 4,300 um2 with
scan and repair) and four 16.72 x 42.0 um SRAMs (2,810 um2). At 54%
utilization that is a core of about 13,200 um2, roughly 115 x 115 um. The
four SRAMs stand upright as two facing pairs (R0 and MY) along the edge
away from the slice pins, with a bank column of about 15 um between each
pair for the read and write muxes. That takes about 97 um of the 115 um
edge and 42 um of depth, and the queues lie between the macros and the
pins. The flow derives the outline from the synthesized area and records
it.

Placement, the clock tree and hold repair add about 8% of cell area after
the outline is fixed, so the flow sizes the core for 9% more than
synthesis gives. For the frozen RTL that is a 121.3 x 121.5 um core and a
123.5 x 123.7 um slice, in which the routed slice uses 55.5%. The four
slices and the 76.5 um vertical arm then make a die of 323.5 x 284.6 um
(run ``top_route_10``).

Vertical arm. The north edge carries about 1,190 lane and command pins
and the south edge about 470. North and south pins lie within the arm's
span, because a pin over a slice could only reach the spine on M7 down to
the horizontal arm and back. The north and south edges take pins on the
vertical layers M5 (48 nm pitch) and M7 (64 nm pitch), 36 pins a um, so
1,190 pins need 33 um, and the arm is at least that wide at its ends. Its
routing demand is about 1,660 signals running north and south on M3, M5
and M7; with half of those tracks usable that is about 50 um, and the
crossbar and burst unit (about 3,100 um2 of placement at the top's
utilization) widen it at the centre.

Horizontal arm. It holds the per-slice boundary: clamps, boundary
registers, crossbar outputs and the stream broadcast. About 325 signals
leave each slice, and the 650 of one side run toward the centre on M4
and M6 (36 tracks a um, half usable), about 36 um. The flow sets the arm
widths from these counts and records them.

Any channel between slices that is not spine is at most 12 um. Wires over
a slice run on M7 only.

Power grid
----------

M8 and M9 carry VDD_AO, VDD_VX and VSS from bumps at 50 um pitch, with
VDD_VX bumps over the slices and VDD_AO bumps over the spine. They carry
no signals, and M9 is thin, so their straps stand as close as the kit's
rules allow (1.8 um every 8.4 um for the three nets), and each bump's
16 um pad feeds every strap of its net under it. The top's M7 straps take
tracks from its signal routing, so they are sized from the drop budget.
The slice's grid ends on M6, where the top connects to it.

Static IR drop adds across the levels, so the limit is shared out. The
requirement is 3% of each supply at 1.25 times peak, which is 2.4% at
peak, since drop is linear in current. The slice gets 0.8% and the top
1.6% at peak. For the peak current the macros count 4 mW per 256x64 and
3 mW per 128x64 (70 mW for 18 macros, estimates).

RTL freeze
----------

The RTL (``rtl/`` and the SRAM models in ``sram/``) is frozen at commit
c776290. Every layout and sign-off figure up to run ``top_route_8``
comes from that RTL. The last changes before the freeze, each with the
report or test that called for it:

======== ============================================ ==============================================
commit   change                                       reason
======== ============================================ ==============================================
f354223  slot clock gates in the slice queues and     trial synthesis at 33,200 cells a slice against
         skid, enqueued entry joined last             24,000 planned; 21,100 after
e24a0ee  three-entry lane queues, banked return       crossbar and burst unit at 44,300 cells; 38,400
         buffer writes                                after, with 3.4 loads a cycle kept
e8c1cb7  12 top scan chains                           12,000 top flops at about 1,000 a chain
5421b61  explicit slice instances ``u_slice0`` to     the power domain, the slice's bench instance and
         ``u_slice3``                                 the VDD_VX connection name them
d843c8a  return buffer back to 12 slots               10 slots broke the buffer's bank mapping; the
                                                      throughput, ordering and reset runs failed
8379bc7  reset bypass of kept kit cells               the sign-off crossing check failed the resets in
                                                      mode vx_off, since synthesis had merged the
                                                      bypass into a gate with a consensus term through
                                                      which the raw reset passed
c776290  clamp enable from one kept kit cell          synthesis cloned the enable gate, and the
                                                      clamp structure check found 321 of 1,258
                                                      clamps off the shared enable
======== ============================================ ==============================================

The other layout and sign-off runs called for no RTL change. The
ordering failures of a bench variant with two full stores of
different tags to one word came from the reference model, which accepted
only one order where the section Ordering of the interface specification
leaves it free, and the slice's surviving mutants were answered by new
bench cases.

The top's sign-off run ``top_route_8`` and the flat timing of both
levels on the frozen RTL then called for a change in the top, made after
the freeze, and the flat timing of ``release_1_0`` called for a second
one:

============================================ =====================================================
change                                       reason
============================================ =====================================================
AXI4 W beat registered before the staging    the paths from the W ports to the SRAM write pins
SRAMs' write port, and written one cycle     were the top's worst at sign-off in func at SS
after it is taken                            (+14.6 ps, against +53.6 ps in the slice) and missed
                                             by 1.1 ps in flat timing, and a port path that ends
                                             at an SRAM pin keeps no margin for integration
staging SRAMs' read enable and read address  ``axi_rready`` reached both read enables through the
from registers only, with a second skid      output buffer's pop and the fetch. In the flat timing
entry in the DMA engine's output buffer to   of ``release_1_0`` these were the top's worst setup
keep one beat a cycle                        paths in func at SS (+30.6 ps) and its worst hold
                                             path in vx_off at FF (+5.2 ps), against the DMA
                                             engine's section Size and timing, and the design
                                             review (section Review of the changes after RTL
                                             freeze, row 23) asked for the fix
============================================ =====================================================

A register of ``lite_phase`` ahead of the divider gate was tried as
well, on the suspicion that the timer's audit of the top stalled on that
input, which drives a clock gate. The audit's log and our own timing
sessions refuted it (``top_audit_1``), so that change was withdrawn and
the interface keeps its frozen ``lite_phase`` contract.

Budgets
-------

================================ ========================================= ====================================
budget                           value                                     note
================================ ========================================= ====================================
period                           1,000 ps at SS, 0.63 V, 100 C             30 ps setup uncertainty (60 ps on
                                                                           lite_clk), 8 ps hold, 5% OCV
slice boundary                   about 500 ps each side                    both sides registered; the
                                                                           constraints document derives it
SRAM read                        218 ps clock to output, 50 ps setup       typical-only views, 10% derate;
                                                                           figures that rest on them are
                                                                           estimates
static IR drop at peak           slice 0.8%, top 1.6%                      3% at 1.25 times peak in all
cells                            4 x 24,000 + 16,000                       locked ceilings are twice each
                                                                           level's estimate
SLVT                             at most 32% of cells                      per level and overall
skew                             at most 100 ps across the hierarchy       measured flat
idle standard-cell power         at most 15% of full load                  parked, rail on
================================ ========================================= ====================================

1.2 GHz grade
-------------

The 1.2 GHz grade is the same RTL laid out again for a ``clk`` of 833 ps,
on the outlines, pins, bumps and grid of Release 1.2. Its files carry the
suffix ``_1200`` where they differ (constraints, settings, sign-off
configurations), it builds into ``build/grade_1200`` with
``make grade-1200-gds``, and every pin is placed from a file written from
Release 1.2's DEF (``flow/pins``), since the pin placer follows the netlist
and put the slice's pins in another order in the first run. The port
budgets stay the same times, so the slice loses 167 ps on its own paths,
the lane and command paths lose 167 ps and the AXI4 inputs, with 303 ps
left of 833 ps, lose the most in proportion.

Where the time came from, level by level (``g1200_route_1`` to
``g1200_route_7``):

================================= ==================================== ====================================
source                            vmu_slice                            yarrow_vmu
================================= ==================================== ====================================
synthesis at 833 ps, all Vt       first run +19.3 ps at the final      AXI4 inputs -110 ps, lanes -45 ps
offered with a leakage price      stage, 0.5% SLVT after synthesis     in func at SS
repair's Vt swaps and sizing      2.2% SLVT at the end                 17 to 20% SLVT at the end
SLVT port buffers and kept cells                                       1,688 port buffers and 1,271
                                                                       clamp and bypass cells
``test_mode`` held at placement                                        placement met within 7 ps, where
                                                                       false paths had set -295 ps
shorter slice clock branches                                           latency 652 to 596 ps, -110 to
(three BUFx12f)                                                        -55 ps
DMA branch one buffer later                                            -55 to -22.8 ps, and -30.0 ps at
                                                                       sign-off once the top's own scan
                                                                       outputs had their port buffers
``srst`` budget from flat timing  +15.3 to +36.2 ps at sign-off
================================= ==================================== ====================================

The lesson of the grade is that the clock latency sets the port paths.
Every port budget counts from the registers' mean clock arrival at the
late corner, and the capturing register is timed at the early corner
with no common path, so a port path loses about a tenth of the latency
to the 5% derates. The top's tree is delayed until its registers meet the
slices', so the slices' branches and their own trees decide that latency.
Gate copies and the tree builder's useful skew gained nothing
(``g1200_route_4``, ``g1200_route_6``). The DMA engine's branch could
move one buffer later, but its AXI4 inputs then have 7 ps of hold at FF,
and a second buffer cost as much in hold buffers as it gained
(``g1200_route_2``).

Vt plan. Synthesis offers every Vt with a leakage price, and repair swaps
Vt by slack, so SLVT goes only where a path needs it. The port buffers and
the kept clamp, reset bypass and clamp enable cells of the top are SLVT,
since every port path runs through them and repair may not resize them.
The ceiling is 32% of the cells per level and overall. In
``g1200_route_7`` the slice has 26,770 R, 2,515 L and 652 SL cells
(2.2%), the top 41,908 R, 12,172 L and 13,567 SL (20.1%), and the whole
block (four slices and the top) 8.6% SLVT.

Floorplan. Outline, pins, bumps, grid, macro places and the spine are
those of Release 1.2. Only the slices' clock branches differ inside the
top (three BUFx12f in place of five BUFx8 each), as ``g1200_route_3``
called for, and the DMA engine's clock gate has a buffer ahead of it.

RTL change. The top's sign-off run of ``g1200_route_10`` missed setup by
30.0 ps, every failing end an AXI4 input into the DMA engine, and the
layout alone had found no more time. The DMA engine's address capture
was therefore changed, with no port seeing another cycle or value (DMA
engine, section Bursts): the output buffer's load enables are formed for
both values of the ready input and picked by it, the AW and AR ready
registers run on the free clock so that the valid inputs no longer reach
the engine's clock gate, and one payload register on the free clock takes
the address payload as a ready rises, from which the burst registers load
at the handshake. A first form with a register per channel made the top's
scan chains one flop too long (design review, row 83). The change has a
formal proof of the capture (``make proof``) and a review bench that
compares every port with the top before the change (``make review-dma``).

Clock structure at the end of the grade (``g1200_route_18``). ``clk``
enters at the south edge and, before the top's tree, feeds one buffer at
the die's centre that drives the four slices' clock gates, each with
three BUFx12f to its slice's clock pin (the slices' registers about
587 ps after the port at SS). The top's tree hangs below five delay
buffers at the root, so that its registers' mean arrival (573 ps at the
clock tree stage) meets the slices'. The lane and DMA gates sit in that
tree; the DMA engine's gate has one buffer ahead of it, and the engine's
ready and payload registers hang on the free tree ahead of the gate. The
two staging SRAMs are clocked at the registers' mean arrival.

Where the time of the top came from after the RTL change (SS, sign-off
modes, flow's extraction):

======================================== =========== ===========================================
step                                     worst slack limiting paths
======================================== =========== ===========================================
``g1200_route_10``, sign-off             -30.0 ps    ``axi_arvalid`` to the DMA engine's gate
payload and ready registers on the free  +1.5 ps     ``axi_rready`` into the skid entries
clock, load enables (``g1200_route_14``)
one payload register                     -8.8 ps     ``axi_rready`` into the output buffer
(``g1200_route_15``)
DMA branch one buffer later again        -0.4 ps     ``axi_wdata`` through six hold buffers
(``g1200_route_17``)
hold buffers taken off setup-critical    +1.7 ps     ``axi_rready`` into ``skid_last[0]``, lanes
ends in the routed ECO                               +11.1 ps
(``g1200_route_18``)
======================================== =========== ===========================================

The AXI4 inputs keep a window of about 90 ps between their hold and setup
limits at 1.2 GHz, since their 500 ps budget counts from a register at
the mean clock arrival, late, and the capturing register is timed early
with no common path, which takes about 80 ps of derate on 578 ps of
latency. The DMA engine's branch one buffer later moves that window onto
the ``axi_rready`` paths, and hold repair fills it from below with whole
buffers. The remaining miss of the +20 ps aim comes from there. Trying a
hold margin on the AXI4 inputs, so that the flat check's earlier port
reference would be met, cost the ``axi_rready`` paths a 43 ps hold
buffer and was taken out (``g1200_route_16``).

At sign-off (``g1200_route_19``) the top's setup is +2.3 ps at SS in func
and vx_off (``axi_wdata[96]`` and ``axi_rready`` into the DMA engine),
hold +10.8 ps at FF, and the slice keeps +36.2 / +9.7 ps. The Vt mix of
the top is 43,631 R, 8,043 L and 15,710 SL cells (23.3%), of the slice
26,770, 2,515 and 652 (2.2%), and 9.8% SLVT over the whole block. Flat
timing across the hierarchy misses by 6.8 ps in func at SS on the reset
synchronizer's path to ``cmd_ready``, where the flat check's port
reference lies on the slices' branch (``signoff/pending``).
