g1200_route_8: port budgets that carry the derate before the tree
=================================================================

Before the clock tree the flow times with ideal clocks, where a port path
does not yet lose the 55 ps of derate that the built tree costs it. This
run, on the settings of ``g1200_route_7`` and in a build folder of its
own, added 55 ps to the lane, command, ``lite_phase`` and AXI4 budgets in
the grade's flow constraints until the tree stands, so that synthesis and
placement would shape those cones for the time they really have.

================================ =================== ===================
figure                           g1200_route_7       g1200_route_8
================================ =================== ===================
setup WNS at placement           +9.8 ps             -42.0 ps
setup WNS / TNS, clock tree      -49.2 ps / -33.0 ns -47.5 ps / -8.1 ns
setup WNS / TNS, final, flow SDC -22.8 ps / -4.6 ns  -28.3 ps / -8.7 ns
hold WNS, final, FF              +5.5 ps             +4.5 ps
cells                            67,647              67,238
SLVT share                       20.1%               19.0%
================================ =================== ===================

The clock tree stage started from far less TNS, but routing and the last
repair ended 5.5 ps worse in WNS and twice as deep in TNS, so the added
budgets were not kept.

The split of this run's cells between R and L Vt was not kept; its
SLVT share, where the table gives one, comes from the stage's report.
