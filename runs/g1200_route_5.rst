g1200_route_5: the slice signed off, with srst's budget from flat timing
========================================================================

This run is ``g1200_route_3`` again, with the slice's sign-off budget on
``srst`` taken from the top's flat timing. In ``g1200_route_3`` the slice's
worst path ran from ``srst`` to a bank's ``ce_in`` (+15.3 ps at the
flow's final stage), under the half-period budget of 416.5 ps. In the top
of ``g1200_route_4``, ``srst`` reached the slice pins at most 302 ps after
the registers' mean clock arrival, against up to 406 ps on the request
inputs (``mt_req_wdata``), so the slice's func mode gives it 330 ps. The
flow's own constraints keep 416.5 ps on every input. A first try with
330 ps in the flow too changed synthesis, and the clock tree stage then
ran out of hold buffers (5,255, the 20% cap) on the slice's stream inputs,
so that was left.

Both levels came out as in ``g1200_route_3`` to the byte. The slice was
then judged by ``make grade-1200-signoff-vmu_slice SIGNOFF_JOBS=8``
(``signoff run signoff/vmu_slice_1200.toml``, 26 minutes):

================================== ====================
figure                             vmu_slice
================================== ====================
checks                             29 passed, record failed
setup slack, sign-off              +36.2 ps
hold slack, sign-off               +9.7 ps
power (workload at 833 ps)         39 mW
cells (synthesis / final)          21,324 / 29,937
cell area                          5,388.6 um2
Vt mix, final (R / L / SL)         26,770 / 2,515 / 652 (2.2% SL)
================================== ====================

The one failure is ``record``: ``runs/signoff.csv`` has no row for
``vmu_slice_1200`` until a run with ``--record``. Every other check
passed, the frozen check among them (ports, pins, pin order and outline
equal to Release 1.2's slice). The slice was laid out again later with
the top's changes of ``g1200_route_7`` and came out with the same bytes
in its final DEF, GDS, netlist and synthesis, so this sign-off stands for
it.

The slice was judged twice more on the same layout, on commit c36fb40 and
later: ``make grade-1200-signoff-vmu_slice SIGNOFF_FLAGS=--record`` wrote
its 20 figures to ``runs/signoff.csv`` and failed only on the pending row
that had listed the missing record, and the run after that row was
removed ended ``SIGNOFF PASS vmu_slice_1200: 30 passed`` (record 22 of 22,
same figures). The top's level check, run alone afterwards
(``signoff run signoff/yarrow_vmu_1200.toml --only levels``), then passed
on the slice's item.

