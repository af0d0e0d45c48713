Timing constraints and power intent
===================================

Yarrow-VMU is timed at two levels, the slice (``vmu_slice``) and the top
(``yarrow_vmu``), in ps and fF, the units of the ASAP7 Liberty files. Each
sign-off mode has its own SDC file under ``constraints/``, which sets the
period, holds the test controls by case analysis and then sources the
parts that the modes share. The layout flow reads one further file per
level in every stage. The power intent is in ``upf/yarrow_vmu.upf``.

=================================== ===================================================
file                                contents
=================================== ===================================================
``yarrow_vmu_func.sdc``             top, mode func (both rails on)
``yarrow_vmu_vx_off.sdc``           top, mode vx_off (VDD_VX off)
``yarrow_vmu_shift.sdc``            top, mode shift (scan shift at 100 MHz)
``yarrow_vmu.sdc``                  top, layout flow
``yarrow_vmu_abstract_func.sdc``    top, timing views with both rails on
``yarrow_vmu_abstract_vx_off.sdc``  top, timing views with VDD_VX off
``yarrow_vmu_clocks.sdc``           ``clk`` and ``lite_clk`` with their uncertainty
``yarrow_vmu_ports.sdc``            drivers, loads and functional port budgets
``yarrow_vmu_async.sdc``            regulator handshake and resets
``yarrow_vmu_scan.sdc``             scan port budgets
``vmu_slice_func.sdc``              slice, mode func
``vmu_slice_shift.sdc``             slice, mode shift
``vmu_slice.sdc``                   slice, layout flow
``vmu_slice_abstract.sdc``          slice, timing views for the top
``vmu_slice_clocks.sdc``            the slice's ``clk``
``vmu_slice_ports.sdc``             drivers, loads and boundary budgets
``vmu_derates.sdc``                 on-chip variation, both levels
=================================== ===================================================

The sign-off configurations (``signoff/yarrow_vmu.toml`` and
``signoff/vmu_slice.toml``) list the mode files, and the design
descriptions under ``designs/`` name the flow files.

Clocks
------

``clk`` is created on its port, with a period of 1000 ps in func and
vx_off and 10000 ps in shift. ``lite_clk`` is a generated clock on the
output of the divider gate (``u_clock_root.u_lite_gate.u_icg/GCLK``). The
gate's enable is ``lite_phase``, which is high in every other ``clk``
cycle, so the gate passes one high phase of ``clk`` in two. The result is
a 500 ps pulse that rises with ``clk`` every 2000 ps, which is
``create_generated_clock -edges {1 2 5}`` from ``clk``. OpenSTA reports it
with a period of 2000 ps and a waveform of 0 and 500 ps. Paths between
``clk`` and ``lite_clk`` are timed as synchronous, since both come from
one root.

In shift mode ``test_mode`` opens the divider gate, so the register port
is clocked by ``clk`` itself and no ``lite_clk`` is created.

================ ==================== =============== ============
clock            period (ps)          setup margin    hold margin
================ ==================== =============== ============
``clk``          1000 (shift 10000)   30 ps           8 ps
``lite_clk``     2000                 60 ps           8 ps
================ ==================== =============== ============

Every level derates cell and net delays by 5%, early and late. The SRAMs
(``fakeram_256x64`` in the slice, ``fakeregfile_128x64`` in the top) have
a typical view only, which both corners use, so their arcs are derated
by 10%. Figures that rest on these views are estimates.

Top port budgets
----------------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off helper), which is the bare clock
before the clock tree is built. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The minimum delay is 0
on every port, so each port keeps its hold check.

======================= ====================================== ============ ==========
interface               ports                                  clock        max delay
======================= ====================================== ============ ==========
lanes                   ``lane*``                              ``clk``      350 ps
vector command          ``cmd_*``                              ``clk``      350 ps
500 MHz phase           ``lite_phase``                         ``clk``      350 ps
AXI4 slave              ``axi_*``                              ``clk``      500 ps
AXI4-Lite               ``csr_*`` but ``csr_rst_n``            ``lite_clk`` 900 ps
scan, mode shift        ``scan_in*``, ``scan_out*``            ``clk``      3000 ps
scan, func and vx_off   ``scan_in*``, ``scan_out*``            ``clk``      300 ps
======================= ====================================== ============ ==========

In shift mode the functional ports keep the budgets above against
``clk``, and the register port's budgets count from ``clk`` too. Outside
test the chip ties ``scan_in`` and leaves ``scan_out`` unread, so in func
and vx_off the scan ports keep the shift mode's share of the period (30%)
in place of an exception.

Asynchronous ports and exceptions
---------------------------------

Every exception stands in ``yarrow_vmu_async.sdc`` and has its reason
beside it. There is no multicycle path and no false path between
registers, at either level.

============================== ================================================ ==================================================
ports                          constraint                                       reason
============================== ================================================ ==================================================
``vx_pwr_ack``                 ``set_max_delay 1000 -ignore_clock_latency``,    the regulator's acknowledge has no clock and
                               ``set_false_path -hold``                         enters the two-flop ``vmu_sync2`` in the sequencer
``vx_pwr_req``                 the same, to the port                            leaves a register, and the regulator samples it
                                                                                with no clock of ours
``por_n``, ``rst_n``,          the same, from the ports                         each enters the first stage of a
``csr_rst_n``                                                                   ``vmu_reset_sync`` as data, and ``por_n`` also
                                                                                the asynchronous clear of ``u_por_rail_sync``;
                                                                                in test mode the bound covers the bypassed
                                                                                reset pins
============================== ================================================ ==================================================

The 1000 ps bound is the specification's longest maximum delay. It holds
the wire from the pin to the first synchronizer stage to one cycle, so
that the synchronizer's settling time is not eaten by the route. Hold is
dropped on these ports because the synchronizers take an edge in any
cycle.

Slice boundary
--------------

The slice's ports face registers in the top's spine: the crossbar's
boundary registers and the burst unit's stream registers drive the slice
inputs, and every slice output goes through a clamp into a top register.
The slice registers its own side too, so a boundary path has one register
at each end. Each side gets half the period, 500 ps, as input and output
delay of the slice, counted from the slice's mean clock arrival.

The top's part of a boundary path was estimated from the SS, RVT Liberty
with OpenSTA on a path of one DFFHQNx1, one BUFx4 and one AND2x2, each
loaded with about 4 fF, and the platform's signal wire figures
(0.032 kohm and 0.173 fF per um):

========================================== ============ ============
step                                       slice input  slice output
========================================== ============ ============
top register, clock to output              99 ps
buffer driving the spine wire              63 ps        63 ps
wire, 30 to 60 um                          5 ps         5 ps
clamp (AND2x2)                                          31 ps
top register setup                                      28 ps
5% derate                                  8 ps         6 ps
skew across the hierarchy (target)         100 ps       100 ps
total                                      275 ps       233 ps
========================================== ============ ============

The top therefore needs about 250 to 280 ps of its 500 ps, which leaves
over 200 ps for detours, repair buffers and the crowded channels around
the spine, the boundary's known risk. The slice keeps 470 ps after the
30 ps setup margin for its path from the pin to its first register, or
from its last register to the pin, which the input and output registers
next to the pins meet with room. In shift mode each side gets half of
10000 ps.

Each slice input is driven by a ``BUFx4_ASAP7_75t_R``. Each slice output
drives 6 fF, which is the clamp's input (0.45 fF) and about 30 um of wire
at 0.173 fF per um.

``srst`` comes from the sequencer's register and is timed like any other
input. ``test_mode`` and ``scan_en`` are held by case analysis in the
slice's modes, like at the top.

Modes
-----

=========== ========= ================================================================================
level       mode      case analysis
=========== ========= ================================================================================
top         func      ``test_mode`` = 0, ``scan_en`` = 0
top         vx_off    as func, and 0 on ``ENA`` of the four slice clock gates
                      (``u_clock_root.g_slice_gate[N].u_gate.u_icg``) and on ``B`` of every clamp gate
                      (``g_slice[N].u_clamp``, ``g_lane_clamp[N].u_clamp``, ``u_cmd_clamp``)
top         shift     ``test_mode`` = 1, ``scan_en`` = 1, ``por_n`` = ``rst_n`` = ``csr_rst_n`` = 1
slice       func      ``test_mode`` = 0, ``scan_en`` = 0
slice       shift     ``test_mode`` = 1, ``scan_en`` = 1
=========== ========= ================================================================================

In vx_off the sequencer has stopped the slice clocks at their root gates
and closed every clamp before the rail drops. With the gates' enables at 0
no slice register launches or captures, and with the clamps' enables at 0
every slice output, lane input and command input reaches the always-on
logic as a constant, so no path out of the slices or the lanes is timed.
The AXI4 slave, the register port and the sequencer are timed as in func.

In shift mode the tester holds the three resets inactive. With the
synchronizers bypassed, a reset pin would otherwise reach the registers
and the reset-gated ready outputs directly, and ``por_n`` to
``csr_wready`` could not meet the register port's 900 ps output budget
within the pins' 1,000 ps bound.

In shift mode ``test_mode`` opens every clock gate. OpenSTA propagates no
clock edge through an ICG whose test enable is held at 1, so a plain
OpenSTA session of that mode leaves the gated registers untimed. Sign-off
times them.

The flow files (``yarrow_vmu.sdc`` and ``vmu_slice.sdc``) are the func
constraints with ``test_mode`` and ``scan_en`` left free and timed like
any other input, so that the flow also repairs hold on the shift paths.
The slice's abstract file has no driving cells and no derates, because the
top adds its own drivers and derates the slice's arcs in its own timing.
The top's two abstract files serve its hand-off timing views in the same
way. They hold only the clocks and the case analysis of func and of
vx_off, since a timing model takes its arcs from the ports and the port
budgets would change nothing in it.

Names that the constraints use
------------------------------

The SDC names ports and the leaf pins of the flattened top netlist, in
which the hierarchy is joined with dots. The RTL and flow must keep these
names:

======================================================= ===============================
pin                                                     used for
======================================================= ===============================
``u_clock_root.u_lite_gate.u_icg/GCLK``                  ``lite_clk``
``u_clock_root.g_slice_gate[N].u_gate.u_icg/ENA``        slice clocks stopped in vx_off
``g_slice[N].u_clamp.g_bit[i].u_and/B``                  slice output clamps in vx_off
``g_lane_clamp[N].u_clamp.g_bit[i].u_and/B``             lane input clamps in vx_off
``u_cmd_clamp.g_bit[i].u_and/B``                         command input clamps in vx_off
``u_slice0`` to ``u_slice3``                              the slices, in the UPF
======================================================= ===============================

The library cells ``BUFx4_ASAP7_75t_R``, ``fakeram_256x64`` and
``fakeregfile_128x64`` must be loaded wherever the files are read.

Power intent
------------

The UPF has two domains. PD_AO is the top on VDD_AO, and PD_VX holds the
four slices (``u_slice0`` to ``u_slice3``) on
VDD_VX. VSS is shared. The package regulator switches VDD_VX, so there is
no switch cell. The power states are both on (BOTH_ON) and VDD_VX off
(VX_OFF).

ASAP7 has no isolation cells, so the isolation is the clamps in the top's
RTL. Each is a ``vmu_clamp`` of one ``AND2x2_ASAP7_75t_R`` per bit on
VDD_AO, whose ``B`` input is the sequencer's ``clamp_pass``. Two
strategies describe them:

============== ========= ======== ========== ============================================= =====
strategy       domain    applies  location   elements                                      clamp
============== ========= ======== ========== ============================================= =====
ISO_VX_OUT     PD_VX     outputs  parent     every slice output (``g_slice[N].u_clamp``)   0
ISO_LANE_IN    PD_AO     inputs   self       lane and command inputs, driven from VDD_VX   0
                                             (``g_lane_clamp[N].u_clamp``,
                                             ``u_cmd_clamp``)
============== ========= ======== ========== ============================================= =====

Both use ``clamp_pass`` with sense low (isolated while it is 0) and are
mapped by ``use_interface_cell`` to ``AND2x2_ASAP7_75t_R``, so that an
implementation tool adds no cell of its own. Signals from PD_AO into the
slices need no isolation, because an unpowered input draws no current
from a powered driver.

OpenROAD's ``read_upf`` (OpenROAD 26Q2, on the trial netlist of the top)
takes the domains with their elements, ISO_VX_OUT with its signal, sense,
clamp value and location, and the cell mapping. It refuses every supply
command (``create_supply_port``, ``create_supply_net``,
``connect_supply_net``, ``set_domain_supply_net``, ``create_supply_set``),
every power state command (``add_port_state``, ``create_pst``,
``add_pst_state``), ``set_port_attributes``, and the options
``-elements`` and ``-isolation_supply`` of ``set_isolation``. It stops at
the first refused command, so the file puts the parts that it reads
first. It stores domain elements as names without checking them against
the netlist. No flow step reads the UPF; the layout joins the slices to
VDD_VX by their supply pins.

1.2 GHz grade
-------------

The 1.2 GHz grade times the same design with a ``clk`` period of 833 ps.
The specification gives the port budgets as times, and the uncertainties,
derates, drivers, loads and case analysis do not depend on the period, so
the grade shares most files with the 1.0 GHz grade. It has a file of its
own wherever the period, the bound on the asynchronous ports or the slice
boundary budget enters. A grade's files carry the suffix ``_1200``, and
the make variable ``GRADE`` chooses them, so that a grade reads the shared
files and its own but never those of the other grade. The sign-off
configurations ``signoff/yarrow_vmu_1200.toml`` and
``signoff/vmu_slice_1200.toml`` list the grade's mode files.

======================================= ===================================== ==========================================
grade file                              in place of                           what differs
======================================= ===================================== ==========================================
``yarrow_vmu_1200_func.sdc``            ``yarrow_vmu_func.sdc``               period 833 ps, handshake bound 833 ps,
                                                                              scan ports 250 ps
``yarrow_vmu_1200_vx_off.sdc``          ``yarrow_vmu_vx_off.sdc``             period 833 ps, handshake bound 833 ps,
                                                                              scan ports 250 ps
``yarrow_vmu_1200_shift.sdc``           ``yarrow_vmu_shift.sdc``              handshake bound 833 ps, while the period
                                                                              stays 10000 ps
``yarrow_vmu_1200.sdc``                 ``yarrow_vmu.sdc``                    period 833 ps, handshake bound 833 ps,
                                                                              scan ports 250 ps, flow margins below
``yarrow_vmu_1200_abstract_func.sdc``   ``yarrow_vmu_abstract_func.sdc``      period 833 ps
``yarrow_vmu_1200_abstract_vx_off.sdc`` ``yarrow_vmu_abstract_vx_off.sdc``    period 833 ps
``yarrow_vmu_1200_async.sdc``           ``yarrow_vmu_async.sdc``              ``set_max_delay 833`` on the regulator
                                                                              handshake and the three resets
``vmu_slice_1200_func.sdc``             ``vmu_slice_func.sdc``                period 833 ps, boundary budget 416.5 ps,
                                                                              330 ps on ``srst``
``vmu_slice_1200.sdc``                  ``vmu_slice.sdc``                     period 833 ps, boundary budget 416.5 ps,
                                                                              also on ``test_mode`` and ``scan_en``
``vmu_slice_1200_abstract.sdc``         ``vmu_slice_abstract.sdc``            period 833 ps, boundary budget 416.5 ps,
                                                                              also on ``test_mode`` and ``scan_en``
======================================= ===================================== ==========================================

The grade's flow file adds margins that no sign-off mode reads. Flat
timing across both levels takes its port reference from a register near
the mean clock arrival of all registers, the slices' among them, and
gives an output path less time than the top's own timing. The ready
outputs ``cmd_ready``, ``laneN_req_ready`` and ``laneN_vst_ready`` get
55 ps more output delay, and the AXI4 outputs 25 ps. ``axi_rready``, whose
select tree into the DMA engine's output buffer sets the grade's worst
setup ends, gets 20 ps more input delay (``g1200_route_21``). The AXI4
outputs leave the same registers that ``axi_rready`` loads, so time given
to one side can be taken from the other: 25 or 55 ps on the outputs cost
the inputs their setup while the top's registers were clocked after the
slices' (``g1200_route_25`` and ``g1200_route_26``), and 25 ps did not
once the clock tree aimed them at the slices' (``g1200_route_42``). The
register port's outputs are repaired for hold with 15 ps of margin, for
the flat check in shift mode at FF.

The shared files are ``yarrow_vmu_clocks.sdc``, ``yarrow_vmu_ports.sdc``,
``yarrow_vmu_scan.sdc``, ``vmu_slice_clocks.sdc``, ``vmu_slice_ports.sdc``
and ``vmu_derates.sdc``, which take the period and the boundary budget
from the file that sources them. The slice's shift mode is the same at
both grades (10000 ps, 5000 ps on each side of the boundary), so the
grade's slice sign-off uses ``vmu_slice_shift.sdc``. ``lite_clk`` keeps
its edges 1, 2 and 5 of ``clk``, which at this grade make a 416.5 ps pulse
every 1666 ps.

Slice boundary at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz each side of the boundary gets half the period, 500 ps, from
the estimate of section Slice boundary. That estimate does not depend on
the period, and at 1.2 GHz half the period is 416.5 ps, which leaves the
top 141.5 ps on a slice input and 183.5 ps on an output for detours and
repair. The grade's budgets were then read from the top's side of the
boundary in its routed layout (``g1200_route_7``, func, SS, with the
slices' timing views): for a slice input, the latest arrival at the
slice pin after the top registers' mean clock arrival; for an output,
the period less the pin's required time, counted from the same mean.

=================== ===================== ==================== =========
slice ports         top's part, measured  budget, 1.2 GHz      1.0 GHz
=================== ===================== ==================== =========
``mt_req_*`` in     up to 412.3 ps        416.5 ps             500 ps
``st_req_*`` in     up to 348.2 ps        416.5 ps             500 ps
``srst``            277.3 ps              330 ps (sign-off)    500 ps
outputs but idle    up to 347.7 ps        416.5 ps             500 ps
``idle``            426.6 ps              416.5 ps             500 ps
=================== ===================== ==================== =========

The request inputs from the crossbar take nearly the whole half, so it
stays their budget. ``srst`` leaves a register of the sequencer and
arrives 135 ps sooner, and the slice's worst path at half the period
ran from ``srst`` to a bank's enable, so its sign-off budget is 330 ps
(``vmu_slice_1200_func.sdc`` and the port entry of the grade's slice
configuration). The flow's own constraints keep 416.5 ps on ``srst``:
with 330 ps there, synthesis came out otherwise and the clock tree stage
of the slice ran out of hold buffers on its stream inputs
(``g1200_route_5``). ``idle`` takes 10 ps more than half the period on the
top's side, on its way to the sequencer's wake logic. The slice drives it
from a register 157 ps after the mean arrival, so the flat path keeps
+250 ps, and its budget stays at half the period.

On the grade's final layout (``g1200_route_19``, func, SS, with the top's
sign-off parasitics) ``srst`` reaches the slices' pins 305.6, 287.3,
304.2 and 256.3 ps after the top registers' mean clock arrival (573.4 ps
at the clock tree stage). The worst, at ``u_slice0``, leaves 24.4 ps of
the 330 ps that the slice's sign-off gives its own side, where
``g1200_route_7`` left 52.7 ps. The flow's 416.5 ps leaves it 110.9 ps.

The scan ports keep 30% of the period in func and vx_off, 250 ps at this
grade, as the shift mode's share that the 1.0 GHz grade keeps.

The flow files of the grade leave ``test_mode`` and ``scan_en`` free as at
1.0 GHz, but the grade's top settings hold ``test_mode`` at 0 by case
analysis from placement on, where the 1.0 GHz grade holds it from the
clock tree on. Left free, ``test_mode`` has paths through the reset
synchronizers' bypass to the outputs, which exist in no sign-off mode
because every mode holds ``test_mode`` constant. In the grade's first
placement they set the worst slack and drew timing repair's SLVT cells,
so the grade takes them out before placement.

Checks
------

``signoff run --early`` holds each level's mode files to the
specification's limits: budgets, drivers, loads, derates, unconstrained
endpoints, and a written reason and a matching path for every exception.
Both levels passed it on the flow's first placed layouts
(``build/vmu_slice/3_place.def`` with 23,219 cells and
``build/yarrow_vmu/3_place.def`` with 56,247 cells), with ideal clocks:

=========== ========= =========== =========== ================ ==========
level       sdc       constrained exceptions  timed endpoints  excepted
=========== ========= =========== =========== ================ ==========
vmu_slice   20 of 20  19 of 19    3 of 3      33,320           0
yarrow_vmu  32 of 32  26 of 26    3 of 3      77,659           25,810
=========== ========= =========== =========== ================ ==========

At the top, 16 exceptions cover 25,810 endpoints, nearly all through the
reset bounds. A reset pin reaches the first stage of its synchronizer
and, through the test-mode bypass, the synchronous reset logic of every
register in the same cycle, so these paths are bounded to 1000 ps from
the pin rather than timed from a clock. Port budgets that depend on
the built clock tree (the reference register of ``at_mean_arrival``) are
only judged in a whole sign-off run.

Limits of these constraints
---------------------------

The minimum delay of 0 on the slice boundary assumes that the two clock
trees arrive together. The boundary's hold is only checked with the real
trees in the flat timing of both levels.

The bump feeds in ``signoff/yarrow_vmu.toml`` are a first estimate (a
50 um grid on a 275 um die, centred on the spine) until the top floorplan
gives the bump map.
