Project checks
==============

The sign-off command judges most of what the block must meet. The checks
here cover the rest: scan shift through every chain, four-state
simulation after reset and with VDD_VX off, the clamp structure, the
reset structure (which stands in for the command's reset crossing check
where it cannot serve), flat
timing and skew across the hierarchy, clock-path slew, the targets
that the command measures at no level or judges against no limit
(slice utilization, plain channels, SLVT share, the summed static drop
and idle power), the outline of each level's GDS and the standard-cell
outputs that drive nothing. None of them repeats a check of the sign-off
command.

``make own-checks`` runs all of them and fails if any one fails, after
running the rest. ``make own-checks-cases`` runs each check on its bad
input under ``tests/cases`` and fails unless the check fails there, on the
fault that the input holds. Each check prints one line per figure,
beginning with its name and PASS or FAIL, and a check that can't run
(a missing file, report or section, a crash, an undecided result) fails.

Inputs
------

Every check reads the latest results of the layout through make
variables, so that a run can be pointed at other files. As soon as the
router writes ``final.v``, ``final.odb`` or ``final.spef`` for a level,
those take over from the placed ``3_place.*`` files. The release build
is the flow from the RTL (``build/``, and ``build/grade_1200`` for the
1.2 GHz grade). The checks never start a layout run themselves.

=============================== ===================================================== =====================================
variable                        default                                               read by
=============================== ===================================================== =====================================
``OWN_NETLIST_vmu_slice``       ``build/vmu_slice/final.v``, else ``3_place.v``       scan, four-state, clamps, SLVT, flat
``OWN_NETLIST_yarrow_vmu``      ``build/yarrow_vmu/final.v``, else ``3_place.v``      scan, four-state, clamps, resets,
                                                                                      SLVT, flat
``OWN_ODB_vmu_slice``           the same order for ``final.odb`` and ``3_place.odb``  utilization
``OWN_ODB_yarrow_vmu``          the same order for ``final.odb`` and ``3_place.odb``  channels
``OWN_SPEF_LEVEL_ss``, ``_ff``  the sign-off run's ``parasitics/SS.spef`` (or         flat timing, slew, idle power
                                ``FF.spef``), else the flow's ``final.spef``
``OWN_SIGNOFF_REPORT_LEVEL``    ``build/signoff/LEVEL/report.json``                   summed drop
=============================== ===================================================== =====================================

ASAP7 has one set of extraction rules, so the flow's single SPEF serves
both corners until the sign-off run has written its own.

The simulations use the kit's cell models. The kit models the R flavour
only, and the L and SL cells behave the same, so the make include writes
copies of the model files under the other flavours' names into
``build/own/cells`` at run time. The bank and staging SRAMs use the
project's own models under ``sram/``.

Floorplan and scan targets
--------------------------

``make own-floorplan`` runs the floorplan check of CI
(``scripts/check_floorplan.tcl``) on the placed database of both levels:
utilization, keep-outs, pin sides, macro orientation, the scan chains
traced with their longest length against the limit of 1,050 flops,
routing layers and channels. CI places only the slice, so the top's
chains are held to their limit here. Its bad input is the flipped bank of
``make check-floorplan-case``.

Scan shift
----------

``make own-scan`` traces every chain of each level in the netlist, from
``scan_in[c]`` along SI and QN, through buffers, inverters and (at the
top) the clamp, to ``scan_out[c]``. At the top a chain that enters a
slice continues with that slice chain's length and inversion. This gives
each chain's length and whether it inverts (every SDFH inverts, and so does
every inverter on the way).

The simulator then runs the netlist with ``test_mode`` and ``scan_en``
high at the 10 ns shift clock, and shifts a random pattern into all
chains at once for the longest chain's length plus 96 cycles
(``tests/scan/scan_tb.sv``). The inputs are unknown before the pattern
starts, so each chain's output stays unknown until its own first flop's
value arrives.

A chain passes when its first known bit comes out exactly its traced
length after the pattern started, and every bit after that equals the
input of that many cycles before, inverted where the chain inverts. At the
top, ``vx_pwr_req`` must be high in every shift cycle. A chain that can't
be traced fails, and the check then says after how many cycles the
simulation gave its pattern back, if it did.

The bad input ``tests/cases/scan_stuck_flop.v`` is a slice of 8 chains of
2 flops in which one flop of chain 5 has SE tied low. It traces like a
good chain, and the check must fail on chain 5 alone.

Four-state simulation
---------------------

``make own-xstate`` runs the top's netlist from an unknown start in the
simulator's four states (``tests/xstate/xstate_tb.sv``). The bench drives
every port as the interface specification says: ``clk`` at 1 ns,
``lite_phase`` high in every other cycle, the three resets low for 20
cycles and then released together, ``test_mode`` and ``scan_en`` low,
idle lanes, command, AXI4 and register port, and a regulator that
follows ``vx_pwr_req`` with the rail after 10 ns and ``vx_pwr_ack`` after
20 ns. The slices are their netlists behind a model of the switched rail
(``tests/xstate/vmu_slice_rail.sv``), which drives every slice output
unknown while the rail is off, so also before the first wake. The lanes
and the command source are on VDD_VX too, so their inputs are driven
unknown once the rail drops.

After reset, from the eighth cycle after the release, no control output
may be unknown in 300 cycles. The control outputs are every valid and
ready, ``axi_rlast``, ``csr_irq`` and ``vx_pwr_req``. After por_n the
block wakes and starts by itself, so the window covers the wake and the
start.

The bench then writes 0 to PWR_CTRL, waits until the regulator has
dropped the rail, reads PWR_STATUS and makes a one-beat AXI4 read. No
output of the top, data and scan outputs included, may be unknown in any
of the 300 cycles that follow.

The bad input ``tests/cases/xstate_open_clamps.txt`` names the clamps of
slice 0. ``scripts/own/open_clamps.py`` ties their enable high in a copy
of the netlist, and the check must then fail with slice 0's vector load
data unknown at the top's outputs.

Clamp structure
---------------

``make own-clamp`` reads the top's netlist as a graph
(``scripts/own/clamp_structure.py``). A clamp is an AND2 cell of a
``vmu_clamp`` instance (``g_slice[N].u_clamp``, ``g_lane_clamp[N].u_clamp``
or ``u_cmd_clamp``).

============================ ===========================================================================
rule                         pass when
============================ ===========================================================================
enable                       every clamp takes one input, through buffers at most, from the same source,
                             which is a cell and not a port. The router may swap an AND's inputs, so the
                             other input is the data input.
slice outputs                every load of every output pin of the four slices is a clamp's data input.
                             A buffer in between also fails, because it sits on VDD_AO with a floating
                             input while VDD_VX is off.
lane and command inputs      following each lane and command input bit through any logic, a clamp's data
                             input is met before any register, macro, slice or output port
============================ ===========================================================================

The bad input ``tests/cases/clamp_bypass.v`` is a small top with a clamp
enabled from a port, a buffer ahead of a slice output's clamp and a lane
input that reaches a register directly. Each rule must fail once.

Reset structure
---------------

``make own-resets`` follows the three raw resets (``por_n``, ``rst_n`` and
``csr_rst_n``) through the top's netlist in modes func and vx_off
(``scripts/own/reset_structure.py``). A raw reset may only enter the clear
and data pins of its two-stage synchronizers (``u_por_rail_sync``,
``u_por_sync``, ``u_rst_sync``, ``u_csr_rst_sync`` and
``u_por_lite_sync``). It was
written while the sign-off command's reset crossing check failed the top
in vx_off, and it stays as a second reading of the same structure.

Each mode holds the ``set_case_analysis`` values of its own mode file under
``constraints/``. In func these are ``test_mode`` and ``scan_en`` at 0, and
vx_off also holds the B pins of the clamps and the ENA pins of the slice
clock gates at 0. Only the lines of the mode file itself are read, not the
files that it sources. The logic of every cell comes from the ``function``
attributes of the kit's RVT Liberty files at TT, which the L and SL cells
share. A cell with an ``ff``, ``latch`` or ``statetable`` group, or a clock
gate, is sequential. The slices stay black boxes, and their netlist gives
only their ports.

The check first carries the held values and the tie cells through the
combinational cells. It then walks forward from each raw reset and crosses a
cell from an input to an output only where that input can still change the
output, with every other input net free. Pins on the same net are toggled
together. This mattered in the routed top before the RTL built the test
bypass from kept cells: synthesis had merged the bypasses of
``u_por_sync`` and ``u_rst_sync`` into OA222 cells with a consensus term
that took the raw reset on two pins. The walk stops at every pin of a
register, latch or clock gate, at macro and slice pins and at output ports.
A held pin stops it too, and does not count as reached.

================ ==========================================================================
rule             pass when
================ ==========================================================================
reach            every pin that a raw reset reaches is a data or asynchronous pin of a
                 synchronizer flop, and at least one synchronizer is reached
first stage      the output of each synchronizer's first stage reaches, through buffers and
                 inverters only, exactly one load, the data pin of its own second stage
names            both stages of all five synchronizers are found, and every held pattern
                 matches a port or pin
================ ==========================================================================

A failing port lists up to five of the pins that it reaches elsewhere, each
with the cells on the shortest path to it. A netlist, Liberty or mode file
that can't be read, a Liberty function that can't be parsed and a standard
cell with no Liberty cell all fail the check.

The bad inputs are ``tests/cases/reset_nand_register.v``, in which
``rst_n`` also reaches the D pin of an ordinary register through a NAND
beside its synchronizer, and ``tests/cases/reset_split_first_stage.v``, in
which the first stage of ``u_csr_rst_sync`` also feeds a second register
through a buffer. Both are built in the structure of the RTL (the
logic resets' synchronizers taking the pin as data, ``u_por_rail_sync``
clearing at once), hold ``test_mode`` and ``scan_en`` at 0, and each must
fail on that one port alone.

The last run read the routed 1.0 GHz top of ``top_route_18`` in
``build/yarrow_vmu/final.v`` and passed in both modes.

====== =========== ============= ================================================= ======
mode   raw reset   pins reached  synchronizers                                     result
====== =========== ============= ================================================= ======
func   por_n       4             ``u_por_rail_sync``, ``u_por_sync``,              pass
                                 ``u_por_lite_sync``
func   rst_n       1             ``u_rst_sync``                                    pass
func   csr_rst_n   1             ``u_csr_rst_sync``                                pass
vx_off por_n       4             ``u_por_rail_sync``, ``u_por_sync``,              pass
                                 ``u_por_lite_sync``
vx_off rst_n       1             ``u_rst_sync``                                    pass
vx_off csr_rst_n   1             ``u_csr_rst_sync``                                pass
====== =========== ============= ================================================= ======

``rst_n`` and ``csr_rst_n`` reach the data pin of their first stage
alone, and ``por_n`` the data pins of the first stages of ``u_por_sync``
and ``u_por_lite_sync`` and the RESETN pins of both stages of
``u_por_rail_sync``. Each first stage reaches its second stage alone. The
holds covered 2 ports in func and 1,264 ports and pins in vx_off, which
left 1,290 and 4,552 nets constant. An earlier run by hand with the shift mode file, which holds
``test_mode`` at 1, failed all three resets with the registers that they
clear through the open bypasses (5,882 pins beyond the synchronizers for
``por_n``), so the walk does see through a bypass when it is open. Both bad
inputs failed as they must.

The check is structural. It can't tell whether a reset path also meets
timing, and a clamp that repair has renamed or remapped is not held in
vx_off, which can only add pins to the walk.

Figures
-------

``make own-figures`` measures five targets.

=================== ============================================ ==========================================
figure              how                                          pass rule
=================== ============================================ ==========================================
slice utilization   cells (spare cells among them) and macros    54% within 3 points, the flow document's
                    over the core of the slice database, without tolerance for an outline fixed at synthesis
                    fill, decap and taps
plain channels      the arms are the gaps that both rows (or     every further gap between a slice and an
                    both columns) of slices leave between them   arm at most 12 um
SLVT share          cells by Vt suffix in both netlists, each    at most 32% in the slice, in the top and
                    slice counted four times overall             overall
summed static drop  the top's drop on each supply plus the       at most 3% of the supply at 1.25 times peak
                    slice's on the supply that feeds it, from    (2.4% at peak)
                    the sign-off runs' ``ir`` checks
idle power          standard-cell power parked with the rail on  at most 15% of full load
                    against full load, at TT
=================== ============================================ ==========================================

The slice's own nets map onto the top's supplies as VDD to VDD_VX and VSS
to VSS. An early sign-off report has no drop analysis and fails the
summed drop.

For idle power the two activities come from the netlists in the
simulator. The parked one is the four-state bench, parked with the rail on
through PWR_CTRL, over 200 cycles once PWR_STATUS reads parked. The
full-load one is the testbench's ``test=workload`` run, the peak workload
of the plan, between 300 and 500 cycles after its ``workload_start_ns``
(``tests/power/activity_window.sv``). The simulator dumps the nets of the
top and of each slice, and ``scripts/own/vcd_pins.py`` names every cell
pin on each net with that net's value codes, because the power analysis
takes activity only from leaf pins. OpenROAD's ``read_vcd`` and
``report_power`` then give the power of each activity on the flat top.
Standard-cell power is the total less the macros and pads. The kit's
Liberty has no decap cells, so the check adds their leakage to both
activities: each DECAPxN holds the fins of N INVx1 cells, and each step
of strength counts with the mean leakage of INVx1 at TT (51.2 pW), taken
over the decap cells of both final DEFs, the slice's four times. A DEF
that can't be read fails the check (``tests/cases/no_such_layout.def``,
which does not exist).

The netlist must pass the whole workload, not only the window, so the
check reads both simulations of the workload run (``full_first.log``,
which finds the start of the workload, and ``full_sim.log``, which dumps
the window). Either one fails the check with any of these:

- a ``BENCH FAIL`` line, wherever it lies, which the check places before,
  inside or after the window
- a line that the simulator marks as an error or fatal (a line that begins
  with ``error`` or ``fatal`` in any case, or holds ``: error:``)
- an exit code other than 0
- a last line other than ``BENCH PASS``. The second simulation stops at
  the end of the window, because the power analysis takes the last time
  of the VCD as the end of the activity, so its last line must be the
  dump's ``activity: dumped``.

The check also fails when the full-load activity does not run ``clk`` at
its period.

The bad inputs are ``tests/cases/slice_overfull.def``,
``top_plain_channel.def`` (a slice 20 um off the vertical arm),
``slvt_heavy.v``, the two drop reports ``ir_slice_report.json`` and
``ir_top_report.json`` (3.4% on VDD_VX at 1.25 times peak), and the power
reports ``power_parked.log`` and ``power_full.log`` (20%, with a clock 22
times too slow) with ``power_bench.log``, whose error lies inside the
window. A second power case has passing figures (1.3%), and its workload
run ``power_late_bench.log`` fails 4,160 ns after the window while the
windowed run ``power_late_window.log`` is clean. That case must fail on
the late error and on the last line alone:

::

  power: FAIL the workload run ended with code 1, log in tests/cases/power_late_bench.log
  power: FAIL the workload run reports an error at 5873.5 ns, 4159.5 ns after the activity window: BENCH FAIL cycle 5874 ...
  power: FAIL the workload run reports BENCH FAIL workload: 1 errors
  power: FAIL the workload run ends with 'BENCH FAIL workload: 1 errors', not 'BENCH PASS'
  power: PASS idle standard-cell power 1.3% of full load, limit 15%

Its error is the one that the four-state simulator once reported on the
netlist and on the RTL, before the workload's lane stores were kept on
words of their own lane and tag (commit 442c080). Two lanes had stored to
one word in the same few cycles, which the interface specification leaves
unordered, while the model applied the stores in acceptance order. The
release's RTL and netlist pass the whole workload in the simulator.

Flat timing and skew
--------------------

``make own-flat`` links the top's netlist with the slice's netlist, keeps
each slice copy as hierarchy, reads the top's SPEF and the slice's SPEF
under each copy (``read_spef -path u_sliceN``), and reads the top's mode
file with clocks propagated. It runs one session per mode (func, vx_off,
shift) and corner (SS, FF) and reports setup and hold WNS, which must not
be negative. A missing SPEF fails the check (``no SPEF for LEVEL``), and
the slack of such a session is printed only as a hint.

In func mode it also reports, per clock and corner, the spread of the
late clock arrival over every sequential clock pin of both levels, which
must be at most 100 ps. That counts the flops and the clock pins of the 18
SRAMs (20 pins, since each staging SRAM has a read and a write clock), and
leaves the clock gates and the spare flops out, since the spare flops sit
on a tie net. Beside it the check gives the spread over the flops alone,
held to the same limit.

In shift mode the constraints hold ``test_mode`` at 1, and OpenSTA then
passes no clock through the ICG cells, so most registers would be
untimed. The check leaves ``test_mode`` free in that mode, so every gated
register keeps its clock, and paths through ``test_mode`` are timed as
well.

The mode files are read with the clock tree taken as built, so that the
port budgets count from the registers' mean clock arrival, as they do in
sign-off. Without that they count from the ideal clock, and the clock
latency of about 500 ps then shows up as 400 ps of false setup and hold
misses at the ports.

In the flat session that mean is taken over every register of both
levels, the slices' included. The specification counts a block's port
budgets from the mean clock arrival at its registers, and the chip sees
``yarrow_vmu`` as one block whose registers are those of the spine and of
the four slices, so this is the definition applied to the block as it is
delivered. The top's own sign-off run reads the slices as timing views,
which hold no registers, so its mean covers the spine's registers alone.
The two means differ by the slices' later clock arrival, a few ps.

Each session also prints its twenty worst setup and hold endpoints
(``flat: path``), which the run records quote.

The bad input ``tests/cases/flat_slice_clock_load.spef`` puts 50 pF on
the slice's clock port net, and the latest clock arrival must then lie in
a slice.

Clock-path slew
---------------

No file under ``constraints/`` sets ``set_max_transition -clock_path``,
so ``make own-slew`` passes with that note and measures nothing. Once a
mode file sets such a limit, the check reads each level in each of its
modes and corners (the top flat with its slices, the slice alone),
catches every clock-path value that the mode's files set, and compares
the worst of rise and fall slew at every clock pin (tree buffers and
inverters, gates and the clock pins of registers and macros) with the
smallest of them. The bad input ``tests/cases/clock_slew_limit.sdc``
adds a limit of 5 ps to the slice's func mode, which every clock pin
breaks.

GDS outline
-----------

``make views`` checks the GDS of both levels with ``flow/views_gds.py``,
the top's merged GDS against the top's die and the slice's own
``final.gds`` against the slice's die. Each die is the DIEAREA of the
level's ``final.def``. No shape of any layer may reach past the die, with
no tolerance, so a shape that ends on the edge passes and one that ends
1 nm beyond fails. The check takes the bounding box of each layer over
the whole hierarchy, and for each layer past the die it prints a note with
the overhang at each edge and the cell that holds the deepest shape. The
fail line lists every such layer with its worst overhang and edge, the
deepest first. The layer names come from the kit's KLayout layer
properties. The top's GDS must still place the four slices and the two
staging SRAMs.

The GDS files of ``release_1_0`` fail the top and pass the slice, whose
shapes all lie inside its 123.498 x 123.660 um die. At the top every
overhang lies at the north and south edges, by the same amount at both,
and none at the east or west edge:

============== ================ ========================================
layer          past north/south worst shapes in
============== ================ ========================================
M5 (50/0)      23 nm            the spine's VSS straps
GCut (10/0)    22 nm            edge-row cells (``FILLER_ASAP7_75t_R``)
M3 (30/0)      17 nm            VIA34 arrays centred on the edge, fill
M4, V3, V4     12 nm            the same VIA34 arrays and VIA45 arrays
M9, M9 pin     9 nm             the M9 straps, which are the LEF's pins
M1, M2         9 nm             the cells' rails
V0, V1, V2     9 nm             edge-row cells and rail vias
LIG (16/0)     8 nm             edge-row cells
Gate (7/0)     5 nm             edge-row cells
M1 pin         1 nm (south)     ``BUFx12f_ASAP7_75t_R`` in the south row
============== ================ ========================================

The layouts of ``release_1_1`` pass at both levels, with every shape
inside the die (``views: PASS gds yarrow_vmu: every shape inside the die
0.000 0.000 323.514 284.580``, and the same for the slice).

The bad input ``tests/cases/outline_overhang.gds`` is a 5 um die with one
M5 shape 10 nm past its north edge. ``tests/cases/outline_overhang.py``
writes it and its ``outline_overhang.def`` with KLayout's Python module,
and ``make views-gds-case`` must see this one fail:

::

  views: FAIL gds outline_overhang: shapes outside the die 0.000 0.000 5.000 5.000 on 1 layer: 50/0 (M5 drawing) 0.010 um top

Unloaded outputs
----------------

``flow/unloaded_outputs.tcl`` defines ``check_unloaded_outputs``, which
the final stage calls on the loaded database. It lists every output pin
of a standard cell whose net has no load, or that has no net at all, and
raises an error if any is found. A load is an input pin of another
instance or an output port of the block. These are never judged:

- instances whose names begin with ``spare_``
- fill, tap and decap cells (``FILLER*``, ``TAPCELL*``, ``DECAP*``)
- the outputs in the allow list, given to the proc as entries of
  ``{master pin reason}``, where the master may be a pattern

A tie cell is judged like any other cell, so it passes only while it
drives something. The file also sets ``unloaded_outputs_allowed``, which
holds the one entry that every level needs: the inverted carry ``CON`` of
``FAx1``, which synthesis leaves open where a full adder forms the top bit
of an adder or counter and only its sum is used. A level's settings may
add entries (``unloaded_outputs_more``); the 1.2 GHz top adds the sum of
one full adder by name (``g1200_route_21``). The proc prints one line
that begins with ``unloaded:``, with the count of judged outputs, every
offender with its master and fault, and the allowed outputs per entry.

Run on the final databases of ``release_1_0`` with that allow list, it
fails both levels:

========== =============================================== ==================================
level      outputs that drive nothing                      allowed
========== =============================================== ==================================
vmu_slice  8 BUFx2 (``_34568_`` to ``_34575_``), no net    1 ``FAx1`` CON
yarrow_vmu 12 BUFx2 (``_081918_`` to ``_081929_``), no net 18 ``FAx1`` CON, 4 of them no net
========== =============================================== ==================================

Synthesis ties each scan output to 0 through a BUFx2 fed from a TIELO
cell, on the slice's ``scan_out[0]`` to ``[7]`` and the top's
``scan_out[32]`` to ``[43]``. The scan stage disconnects the port,
deletes the old net and deletes a tie cell that drove it directly, but not
a buffer, so the buffer stays with its input on the tie net. At the slice
that TIELO feeds these eight buffers alone.

The bad input ``tests/cases/unloaded_buffer.v`` holds one BUFx2 that drives
nothing, beside an ``FAx1`` with an unused carry, a spare buffer and a tie
cell with a load. ``tests/cases/unloaded_outputs_case.tcl`` reads it with
the kit's LEF and Liberty and calls the proc with the allow list, and
``make own-unloaded-case`` passes only if this line and an error come out:

::

  unloaded: FAIL 1 of 7 outputs drive nothing: u_dangling/Y (BUFx2_ASAP7_75t_R, no load on dangling); allowed 1 on FAx1_ASAP7_75t_* CON (top-bit carry of an adder)

Results
-------

The last run of these checks was part of the full sign-off run
``release_1_0``. It read the routed databases of that run (the slice as
in ``slice_route_3``, the top of ``top_route_10``, commit 4c1c969), with
the parasitics of their sign-off runs for both corners. The earlier runs
read layouts that are superseded, and their results are in the history of
this file.

==================================== ============================================ ======
figure                               ``release_1_0``                              target
==================================== ============================================ ======
scan, slice                          8 of 8 chains, 1,009 to 1,010 flops, pass    all
scan, top                            44 of 44 chains, 1,009 to 1,034 flops, pass  all
vx_pwr_req during shift              high in 1,130 of 1,130 cycles, pass          high
unknown control outputs after reset  0 in 300 cycles, pass                        0
unknown outputs with VDD_VX off      0 in 314 cycles, pass                        0
clamps on the shared enable          1,258 of 1,258, pass                         all
slice-output loads ahead of a clamp  0 on 616 output pins, pass                   0
unclamped lane and command bits      0 of 642, pass                               0
raw resets past their synchronizers  none in func and vx_off, pass                none
slice utilization                    55.5% of a 14,743 um2 core, pass             54%
plain channels between slices        0.00 um, pass                                12 um
SLVT slice, top, overall             0.5%, 11.3%, 4.4%, pass                      32%
summed static drop at peak           1.43%, 1.51%, 1.50% (AO, VX, VSS), pass      2.4%
idle standard-cell power             1.3% of full load, pass                      15%
flat setup WNS, func SS              +30.6 ps, pass                               0 ps
clock skew across the hierarchy      79.9 ps SS, 48.0 ps FF, pass                 100 ps
clock-path slew                      no limit set, pass
==================================== ============================================ ======

Flat timing, in ps, with the port budgets counted from the mean clock
arrival of every register in the session:

====== ====== ============ =========== ==========================
mode   corner setup WNS    hold WNS    register-to-register setup
====== ====== ============ =========== ==========================
func   SS     30.6         32.9        49.8
func   FF     216.7        10.4        460.8
vx_off SS     45.9         32.9        72.2
vx_off FF     225.1        5.2         458.1
shift  SS     183.5        32.9        9,049.8
shift  FF     395.0        10.4        9,460.8
====== ====== ============ =========== ==========================

The worst setup paths at func SS run from ``axi_rready`` to the staging
SRAMs' read enables (30.6 and 35.3 ps), since a beat is fetched in the
cycle in which the output buffer frees a slot. The W ports no longer
reach an SRAM pin. The twenty worst endpoints of each session are in the
record of ``release_1_0``.

Every bad input failed its check as it must in the last run of ``make
own-checks-cases`` (``own_checks_3``). ``make signoff`` does not repeat
those cases, and the flat check's printing of its worst paths came after
that run.

The 1.2 GHz grade
-----------------

Every check runs on the grade with ``make grade-1200-own-checks``, which
points the make variables at ``build/grade_1200``. The sessions read the
grade's mode files (``constraints/*_1200_MODE.sdc``, and the shared
``vmu_slice_shift.sdc`` where the grade has none), the idle power's
bench runs at the grade's period, 0.833 ns, with its 300 to 500 cycle
window in whole ns (250 to 417 ns), and the summed drop reads the
grade's reports (``vmu_slice_1200``, ``yarrow_vmu_1200``). Limits are the
same for both grades: 100 ps of skew, 54% slice utilization, 32% SLVT and
2.4% of summed drop at peak. The 1.0 GHz grade's commands are unchanged.

Results on the grade's slice of ``g1200_route_5`` and top of
``g1200_route_19`` (commit 1304725), with the sign-off parasitics of both
levels. The scan, four-state, clamp, reset, SLVT and idle power figures
were read on ``g1200_route_18``, the same layout before its last ECO,
which changed only hold buffers (``make grade-1200-own-checks``); flat
timing and skew were run again on ``g1200_route_19``.

==================================== ============================================ ======
figure                               ``g1200_route_18`` and ``g1200_route_19``    target
==================================== ============================================ ======
floorplan and scan targets           both levels, longest chain 1,049, pass       1,050
scan, slice and top                  8 of 8 and 44 of 44 chains, pass             all
unknown outputs after reset and off  0 in 300 and 0 in 314 cycles, pass           0
clamps, slice outputs, lane bits     1,258 of 1,258, 0 of 616, 0 of 642, pass     all
raw resets past their synchronizers  none in func and vx_off, pass                none
SLVT slice, top, overall             2.2%, 23.3%, 9.8%, pass                      32%
idle standard-cell power             1.5% of full load, pass                      15%
clock skew across the hierarchy      70.9 ps SS, 37.4 ps FF, pass                 100 ps
flat setup WNS, func / vx_off SS     -6.8 / +1.9 ps, func fails                   0 ps
flat hold WNS, func / shift SS       +1.5 / +0.3 ps, pass                         0 ps
summed static drop at peak           1.72%, 1.80%, 1.79% (AO, VX, VSS), pass      2.4%
==================================== ============================================ ======

Flat timing fails in func at SS alone, on the reset synchronizer's stage
to ``cmd_ready`` (-6.8 ps) and ``lane1_vst_ready`` (-1.3 ps). In func the
session takes its port reference from a slice register, on the slices'
clock branch, so an output path gets no credit for a common clock path,
about 36 ps that the top's own sign-off gives it, and the reference lies
about 11 ps earlier. The flow reads +44.9 ps on the same path. Every
other mode and corner passes, the hold of the AXI4 inputs included.

The 1.0 GHz grade from the changed RTL
--------------------------------------

``make own-checks`` on the slice of ``release_1_1`` (the same bytes) and
the top of ``top_route_17`` (commit 1304725), with the parasitics of the
sign-off runs of both levels, passed every check:

==================================== ============================================ ======
figure                               ``top_route_17``                             target
==================================== ============================================ ======
floorplan and scan targets           both levels, longest chain 1,049, pass       1,050
scan, slice and top                  8 of 8 and 44 of 44 chains, pass             all
unknown outputs after reset and off  0 in 300 and 0 in 314 cycles, pass           0
clamps, slice outputs, lane bits     1,258 of 1,258, 0 of 616, 0 of 642, pass     all
slice utilization                    55.3% of a 14,743 um2 core, pass             54%
plain channels between slices        0.00 um, pass                                12 um
SLVT slice, top, overall             0.5%, 4.6%, 2.0%, pass                       32%
idle standard-cell power             1.3% of full load, pass                      15%
clock skew across the hierarchy      47.5 ps SS, 32.9 ps FF, pass                 100 ps
flat setup WNS, func / vx_off SS     +38.9 / +61.5 ps, pass                       0 ps
flat hold WNS, func SS / shift SS    +5.6 / +5.7 ps, pass                         0 ps
summed static drop at peak           1.44%, 1.50%, 1.50% (AO, VX, VSS), pass      2.4%
==================================== ============================================ ======

The summed drop comes from the top's report of a run of the power, drop
and level checks alone (1.439%, 1.504% and 1.498%). The top's full
sign-off run of ``top_route_17`` failed its level check, since the
slice's own run had judged the first form of the DMA change, and then
counted no power for the slices, so the top's share of VDD_VX read
0.000% there. The release run makes all of them in one piece.

Pending
-------

A check of ours that fails gets a row of its own in ``signoff/pending``
with its figure and cause, and the row is removed once the check passes.
On the 1.0 GHz grade no row is open. On the 1.2 GHz grade,
``own_flat_timing_1200`` holds the flat miss above.

Limits of these checks
----------------------

- The SLVT share counts cells by the suffix of their names, so a macro or
  a slice is not counted at all.
- The clamp check judges structure only. It can't tell whether a repair
  cell that replaced a clamp still clamps, so it fails on any such cell.
- Idle power rests on 200 cycles of each activity at TT, and the parked
  activity is the four-state bench's, not the testbench's. The windowed
  simulation stops with the window, so the workload's end is judged on the
  first simulation alone, which runs the same seed.
- No bad input holds a simulator error line or a non-zero exit with an
  otherwise clean log. Both failed the idle power check only in a run by
  hand.
- The GDS outline check takes each layer's bounding box, so it names the
  cell of the deepest shape past the worst edge but not every shape past
  the die.
- The unloaded-output check reads connectivity alone. An output that
  feeds only an input of its own instance counts as unloaded, and a spare
  cell is known by its name only.
- The skew figure is the spread of the late arrival only. An SRAM's
  clock pin counts like a flop's, although the SRAM's own clock path and
  setup differ from a flop's.
- Flat timing uses one SPEF for both corners until the sign-off run has
  written its own.
