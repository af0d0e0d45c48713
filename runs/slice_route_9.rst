slice_route_9 and g1200_route_23: the slices with flush and the fair bank arbiter
=================================================================================

Both grades' slices are laid out again from the RTL of commit c7bec80:
the slice gains the ``flush`` input, registered at the pin, and the bank
arbiter keeps the tags in least-recently-granted order. Both keep Release
1.2's outline and pins from the pin file, with ``flush`` on the free M5
track at x = 58.236 um between ``mt_rsp_data[44]`` and ``mt_req_wdata[6]``
(the 1.0 GHz slice had come from its own floorplan, which gave the same
pins). The flow is otherwise that of Release 2.0. The arbiter's rotating
one-hot ``first`` (8 flops) is gone and ``flush``'s register is new, so
each slice has 8,066 scan flops in 8 chains (longest 1,009).

=============================== ================= =================
figure                          slice_route_9     g1200_route_23
                                (1.0 GHz)         (1.2 GHz)
=============================== ================= =================
cells, synthesis / final        21,087 / 29,428   21,310 / 30,010
cell area                       5,375.9 um2       5,344.8 um2
setup WNS, clock tree, SS       +4.7 ps           +0.6 ps
setup / hold, final, flow       +66.0 / +10.2 ps  +22.3 / +11.8 ps
router DRC markers              0                 0
final DEF SHA-1                 ``61f92642``      ``88c793cf``
=============================== ================= =================

The slices were built three times on the way (the crossbar's change, the
flow's new ECO block and the 1.2 GHz top's constraints each restamped
them), with the same final DEF each time.

Sign-off
--------

``signoff run signoff/vmu_slice.toml -j 4 --record`` and
``signoff run signoff/vmu_slice_1200.toml -j 4 --record``, side by side on
the design files of commit c7bec80 (about 30 minutes each):

::

   SIGNOFF PASS vmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vmu_slice_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ================= =================
figure (sign-off)               vmu_slice         vmu_slice_1200
=============================== ================= =================
setup, SS / hold, FF            +74.5 / +9.7 ps   +42.2 / +10.1 ps
power, a slice                  32.6 mW           38.8 mW
static drop                     0.141%            0.170%
mutants, all / control          100% / 100%       100% / 100%
lines / branches                100% / 98.8%      100% / 98.8%
microthread loads per 100       332               332
cycles (bench)
frozen (Release 1.2's ports,    n/a               5 of 5, with
pins, order, outline)                             ``flush`` and
                                                  ``mt_req_wdata[6]``
                                                  excepted
=============================== ================= =================

The 1.2 GHz slice's frozen check first failed on the new pin (``flush``
added, and ``mt_req_wdata[6]`` now after ``flush`` in the pin order), and
its configuration now names those two as exceptions. The microthread
load figure of the testbench falls from 334 to 332 with the new arbiters
(goal 300). The first sign-off runs of both slices, on the crossbar with a
least-recently-granted matrix (commit 922472f), were stopped when the top
showed 56 more scan flops than its chains hold.
