top_audit_1: why the timer's audit of the top ran out of time
=============================================================

In the full sign-off run of ``top_route_8`` the clocks, sdc, exceptions
and constrained checks failed, because the timer's audit of the top in
func at SS had not finished after 60 minutes at patience 3. The audit is
one single-threaded timer session for each mode. It first lists every
data pin and the constraints as the timer holds them, then makes two
censuses of the ports: one with the SDC's clocks and budgets, and one
after the exceptions are applied again. Each census asks the timer for
the paths from or to each group of alike ports (a bus), and for each
port on its own where an exception splits a group.

The suspected cause was ``lite_phase``, a primary input that drives the
enable of the ``lite_clk`` divider gate, and so lies ahead of the
reference pin from which the register port's budgets count. A path
search from such an input can fail to end. We read the audit's script
and output in the sign-off run's folder, and timed that input ourselves.

What the logs show
------------------

- ``top_route_8``, func: the first census finished for all 1,683 ports,
  ``lite_phase`` included (line 33,233 of 36,166 of the audit's output).
  The run was stopped in the second census at port 1,384
  (``lane3_req_wdata[48]``), before it reached ``lite_phase``. The vx_off
  audit finished in 59.5 minutes and the shift audit used its 60.
- The audit's script replaces the reference pin of every input that lies
  ahead of one, so its path searches do not stall on such an input.
- Our own timer session on the database of ``top_route_8``, with the
  func constraints and propagated clocks, reported the setup path from
  ``lite_phase`` to the gate's enable in 34.5 s, most of it the first
  full timing update, and the hold path in 0.24 s (+372.5 ps setup,
  +52.6 ps hold). A path search from each port took about 0.25 s.
- Sign-off run ``audit_clocks_1`` repeated the clocks check on the same
  database at patience 6, with our own time stamps on the audit's output
  as it was written, on a machine as loaded as in the full run. The func
  audit took 62 minutes: 6 for the data pins and constraints, 28 for the
  first census and 28 for the second. Its slowest stretches were the
  large buses (``axi_araddr``, ``axi_wdata``, ``csr_rdata``), at 60 to
  130 s between writes, and the stretch that holds ``lite_phase`` took
  49 s for about 40 ports. The vx_off and shift audits finished as well,
  and the check passed 21 of its 22 items in 84 minutes. The one miss
  was the pending row of the time-out, which no longer had a failure
  under it.

::

  FAIL  clocks       21 of 22 items passed, 5027 s
          fail pending/*: nothing fails under the pending row yarrow_vmu:clocks: remove the row

Cause and fix
-------------

The audit does not stall on ``lite_phase`` or on any other object. Its
time grows with the number of ports and buses, and the top has 1,747
signal ports. On a machine shared with the other sign-off jobs (``-j 5``)
the func audit needs a little over an hour, just past the time-out of
patience 3. The configuration now gives patience 6. A register of
``lite_phase`` ahead of the gate, tried in the RTL on the suspicion, was
withdrawn, and the interface keeps its frozen contract.

Four more runs, one for each of the four checks on a layout with the
registered ``lite_phase``, were started together and stopped
before their audits: together with the drop trials they loaded the
machine past its memory, and that layout was then withdrawn. The four
checks run again in the full sign-off run of the release (``release_1_0``).
