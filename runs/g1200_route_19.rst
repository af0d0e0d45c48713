g1200_route_19: hold buffers made faster where they must stay
=============================================================

The top's sign-off run on ``g1200_route_18`` (commit 0b6288b, stopped
after its slack check) passed lock, size, structure, design, equiv,
frozen, placement, coverage, lvs, bench, rtl, grid, parasitics,
electrical, corners and crossings, and missed setup on two ends:

::

   OPEN  slack        67 of 69 items passed, 1387 s
         fail setup/func/SS: -0.00077 ns (at least 0), axi_rready to
         u_dma.skid_last[0]$_DFFE_PP_/D; 2 of 26201 endpoints miss
         fail setup/vx_off/SS: -0.00077 ns (at least 0), the same ends

The flow's extraction had given that path +1.7 ps. It holds two hold
buffers that the removal rule of ``g1200_route_18`` kept: a BUFx6f SLVT
at the input, with five loads, and a BUFx2 on the way. The routed ECO now
tries a faster Vt of such a buffer, L and then SL, and keeps it where the
hold slack through it stays at 5 ps (``flow/eco.tcl``, commit 1304725).
The sign-off run was stopped, and the ECO was run again on the same
routed database.

================================ =================== ===================
figure                           g1200_route_18      g1200_route_19
================================ =================== ===================
hold buffers taken out           31                  8
hold buffers made faster         0                   60 (38 BUFx2 and 18
                                                     BUFx4 to L, 4 BUFx2
                                                     to SL)
setup WNS, final, func and       +1.7 ps             +4.2 ps
vx_off SDC
setup WNS, sign-off              -0.77 ps            see below
hold WNS, final, SS / FF         +8.2 / +9.5 ps      +7.7 / +9.4 ps
cells, area                      67,361, 9,832.7 um2 67,384, 9,834.4 um2
Vt mix (R / L / SL)              43,664 / 7,991 /    43,631 / 8,043 /
                                 15,706              15,710
SLVT share                       23.3%               23.3%
================================ =================== ===================

The worst end is now ``axi_rready`` into ``u_dma.skid_data[8]`` (+4.2 ps
on the flow's extraction), whose only hold buffer is the SLVT one at the
input. Lane inputs follow at +11.1 ps.

Sign-off
--------

``make grade-1200-signoff-yarrow_vmu SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on commit 1304725 (94 minutes):

::

   FAIL  slack        69 of 70 items passed, 1342 s
         fail pending/*: nothing fails under the pending row
         yarrow_vmu_1200:slack: remove the row
   ERROR power        run: macro.report: there is no file
                      build/grade_1200/signoff/vmu_slice/report.json
   ERROR ir           (the same)
   ERROR levels       (the same)
   FAIL  record       nothing fails under the pending row
                      yarrow_vmu_1200:record: remove the row
   SIGNOFF FAIL yarrow_vmu_1200 (not signed off): 26 passed; failed:
   power, ir, slack, levels, record

Every timing item passed: setup +2.3 ps at SS in func and vx_off
(``axi_wdata[96]`` into ``u_dma.pending_data[96]``, then ``axi_rready``
into ``u_dma.skid_be[14]`` at +2.4 ps), hold +10.8 ps at FF. Slack and
record failed only on the two pending rows, which no longer had a miss
under them and are now removed. Power, drop and levels could not run:
the slice's own run had been stopped and started again, so its report
was missing when the top's run began. A run of those three checks alone
after the slice's new run (``signoff run signoff/yarrow_vmu_1200.toml
--only power,ir,levels``, own folder) passed them all:

================================ ==========================================
figure                           ``g1200_route_19``
================================ ==========================================
setup, sign-off, SS              +2.3 ps (aim +20 ps)
hold, sign-off                   +10.8 ps
power, whole block               203.4 mW (each slice 39.0 mW)
worst static drop, top           1.72%
summed drop (own check)          VDD_AO 1.721%, VDD_VX 1.798%, VSS 1.789%
levels                           pass (the slice's run: SIGNOFF PASS, 29)
the other checks                 lock, size, structure, design, frozen,
                                 equiv, placement, coverage, crossings,
                                 rtl, lvs, grid, bench, parasitics,
                                 electrical, corners, macros, gatesim,
                                 routing, drc, mutants, exceptions,
                                 clocks, constrained, sdc, goals: pass
================================ ==========================================

The +20 ps aim was not reached. The AXI4 inputs into the DMA engine set
it on both sides of their window (``doc/plan.rst``, section 1.2 GHz
grade). A full run that passes at once waits for the release run.
