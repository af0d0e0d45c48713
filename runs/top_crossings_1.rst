top_crossings_1: the reset crossing in mode vx_off
===================================================

The sign-off crossing check of the top failed the resets in mode vx_off
only, on the routed top of ``top_route_4``:

::

  fail reset/por_n: in mode vx_off, por_n to u_sequencer.clamp_q: stage 1 of 2
  (u_sequencer.clamp_q) must feed one flip-flop of its own clock and nothing else,
  ... in mode vx_off, rst_n to u_burst.aged: stage 1 of 2 (u_burst.aged) must feed
  one flip-flop of its own clock and nothing else, and feeds u_burst.aged,
  u_burst.cmd_ready_q, u_burst.dma_wait[0] and 999 more

Runs of ``--only crossings`` on that one netlist, with the mode files
changed in a scratch copy, gave:

===================================================== ============== ==============
vx_off mode file                                      func           vx_off
===================================================== ============== ==============
as committed                                          pass           fail
without the clamp case analysis                       pass           fail
without the slice clock gates' case analysis          pass           fail
the same lines as func                                fail           fail
as committed, clamp register under its own entry      pass           fail (rst_n)
===================================================== ============== ==============

So the reading did not come from a line of the mode file. The netlist
showed the cause: synthesis had merged each synchronizer's test bypass
(``test_mode ? rst_in_n : stage2_n``) with the logic behind it into OA222
cells with a consensus term, ``(A1 + A2)(B1 + B2)(C1 + C2)``, which took the
raw reset on two pins. With ``test_mode`` at 0 one of them is closed and
the other is not, so the raw reset reached the registers behind
``por_sync_n`` and ``rst_sync_n`` through a gate that no case analysis
closes. The project's own reset check (``make own-resets``) read the same
netlist as clean only once it toggled pins of one net together.

Fix
---

``vmu_reset_sync`` now builds the bypass from kit cells that synthesis
keeps: ``test_mode AND rst_in_n``, ``NOT test_mode AND stage2_n`` and an
OR. The raw reset enters one gate, which ``test_mode`` closes. There is
no consensus term any more, so a change of ``test_mode`` with a reset
released can pulse the reset, and the interface specification now allows
``test_mode`` to change only while the resets are asserted.

On the routed top of this RTL (synthesized with the balanced goal) the
crossing check passed in every mode, and the entry that had taken the
clamp register out of the reset check matched nothing and was removed:

::

  fail other/por_n#2: por_n, u_sequencer.clamp_q, u_sequencer.req_q: matches no crossing
  fail pending/reset/por_n: nothing fails under the pending row yarrow_vmu:crossings:reset/por_n: remove the row

The same synthesis drew the top's cells anew, at 48,858 against the
ceiling of 48,000:

::

  fail cells: 48858 cells (at most 48000), buffers and ties aside; 32000 planned

That led to ``top_route_6``.
