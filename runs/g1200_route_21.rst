g1200_route_21: flow margins on axi_rready and the reset-gated readies
======================================================================

Two lines in the flow's constraints of the 1.2 GHz top
(``constraints/yarrow_vmu_1200.sdc``, section flow margins), which the
sign-off modes do not read:

- 20 ps more input delay on ``axi_rready``, whose select tree set the
  worst ends of ``g1200_route_20``, so that placement and repair work on
  it with room to spare;
- 55 ps more output delay on ``cmd_ready``, ``laneN_req_ready`` and
  ``laneN_vst_ready``, which the registered reset gates. The flat check
  takes its port reference from a slice register and gave such an output
  path about 52 ps less than the flow (``release_2_0``: -6.8 ps flat
  against +44.9 ps in the flow on ``u_por_sync`` to ``cmd_ready``).

The first try stopped at the final stage on the check of unloaded
outputs: repair on the global routes had rebuilt the sum of one full
adder (``_083116_``) from faster cells for its only load, while the
adder's carry stayed in use, and left the sum output open. The net itself
kept a driver (no net of ``5_2_route.odb`` is undriven). The grade's
settings now allow that one output by name, and the run was made again,
with the same result up to the final stage.

Timed with the sign-off modes' constraints on the flow's extraction, the
layout has setup +9.0 ps in func at SS (``lane1_req_addr`` into a
crossbar queue) and +9.4 ps in vx_off, and the ``axi_rready`` ends about
+14 ps. The readies have at least +77.7 ps. Hold is +0.4 ps at SS in
every mode (``axi_rready`` into ``u_dma.head_be[10]``) and +3.3 ps at FF.

================================ =================== ===================
figure                           g1200_route_20      g1200_route_21
================================ =================== ===================
setup WNS, final, flow margins   n/a                 -6.1 ps
setup WNS, func SS, sign-off     -5.0 ps             +9.0 ps
constraints, flow extraction
hold WNS, SS / FF                +1.2 / +6.1 ps      +0.4 / +3.3 ps
cells, area                      65,794, 9,663.8 um2 66,805, 9,738.3 um2
Vt mix (R / L / SL)              n/r                 42,371 / 9,567 /
                                                     14,867
SLVT share                       23.1%               22.3%
scan flops, longest chain        12,587, 1,049       12,587, 1,049
router DRC markers               0                   0
================================ =================== ===================

Flat timing across both levels on the flow's extraction (``make
grade-1200-own-flat``) now meets setup in every mode (func SS +12.0 ps,
where ``release_2_0`` missed by 6.8 ps), but misses hold on the same
``axi_rready`` ends: -2.1 ps in func at SS and -7.1 ps in shift at SS.
The block's own timing gives them +0.4 ps. Its first run also showed
``por_n`` reaching the register port's readies in shift mode through the
bypassed synchronizers and their new reset gate, 244 ps short of the
900 ps budget of those outputs; shift mode now holds the resets inactive,
as the tester does (``constraints/yarrow_vmu_1200_shift.sdc``).

Two tries to win hold on those ends changed nothing or made matters worse,
and neither was kept:

- the ECO's hold trim keeping 8 ps instead of 5 ps changed one cell and
  left the +0.4 ps end as it was, because no hold buffer remains on it;
- hold repair in the ECO against the real 500 ps budget of
  ``axi_rready`` (``g1200_route_22``).

Sign-off
--------

``signoff run signoff/yarrow_vmu_1200.toml -j 8 --record`` (into
``build/grade_1200/signoff/yarrow_vmu``) on the design files of commit
9fd66db, after the slice's own run on the same RTL and testbench
(SIGNOFF PASS with 29 checks), 53 minutes (11:27 to 12:20). A first
start beside the 1.0 GHz top's run was stopped after 25 minutes, when
free memory fell to 2 GB, and its folder emptied by this run.

::

   PASS  slack        66 of 66 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 11 (all): rtl/vmu_reset_sync.sv:44: u_por_sync.test_mode_n stuck at 1
         note: survivor 93 (control): ... u_slice2.u_stream.advance_skip stuck at 0 ...
         note: survivor 102 (control): ... 'head_slot[k] && slot_skip[k]' stuck at 0 ...
   SIGNOFF PASS yarrow_vmu_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.000473 hold_slack_ns=0.005609 ...

================================ =================== ===================
figure (sign-off)                g1200_route_19      g1200_route_21
                                 (``release_2_0``)
================================ =================== ===================
setup, SS, func and vx_off       +2.3 ps             +0.5 ps
worst setup end                  ``axi_wdata[96]``   ``axi_wdata[53]``
                                 into ``u_dma``      into ``u_dma``
                                 ``.pending_data``   ``.pending_data``
hold, worst (FF)                 +10.8 ps            +5.6 ps (shift)
hold, SS                         n/r                 +8.4 ps (shift)
power, whole block               203.4 mW            202.8 mW
static drop, top's worst share   1.72%               1.72%
mutants, all / control           28 of 30, 18 of 20  29 of 30, 18 of 20
================================ =================== ===================

Sign-off reads 8.5 ps less setup than the flow's extraction on the AXI4
write data inputs into the DMA engine's W register, which carry hold
buffers. At SS its worst hold is +8.4 ps, so the ``axi_rready`` ends
that had +0.4 ps in the flow have at least 8 ps more there. The aim of
+20 ps of setup is missed.
