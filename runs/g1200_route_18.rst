g1200_route_18: hold buffers taken off setup-critical AXI4 inputs
=================================================================

This run is ``g1200_route_17`` up to routing, byte for byte (the
routing stage gave the same -30.2 ps and -3,357.5 ps of TNS), with a step
added to the routed ECO (``flow/eco.tcl``, settings ``hold_trim_setup``
and ``hold_trim_hold``). On the worst path to each endpoint under 10 ps
of setup, a hold buffer is taken out where the hold slack of every path
through it, over both corners, is at least its late delay on that path
plus 5 ps, in up to three passes. A first version took only the buffer
that drives the endpoint, where its endpoint kept 25 ps of hold, and
removed 49 buffers. That left 4.1 ps of hold at SS, since a BUFx2 takes
about 30 ps there, so the rule was changed to the buffer's own delay,
and the layout was run again from the floorplan (the settings are an
input of every stage).

================================ =================== ===================
figure                           g1200_route_17      g1200_route_18
================================ =================== ===================
hold buffers taken out           0                   31 (23 on the beat
                                                     register's data)
setup WNS, final, func and       -0.4 ps             +1.7 ps
vx_off SDC
setup WNS / TNS, final, flow SDC -5.1 ps / -7.2 ps   -5.1 ps / -6.8 ps
hold WNS, final, SS / FF         +8.0 / +9.5 ps      +8.2 / +9.5 ps
cells, area                      67,392, 9,834.9 um2 67,361, 9,832.7 um2
Vt mix (R / L / SL)              43,694 / 7,992 /    43,664 / 7,991 /
                                 15,706              15,706
SLVT share                       23.3%               23.3%
================================ =================== ===================

The beat register's inputs are no longer the worst. The worst end in the
sign-off modes is ``axi_rready`` into ``u_dma.skid_last[0]`` (+1.7 ps),
whose path holds two hold buffers that the rule keeps: the one at the
input drives five loads, and a short path from ``axi_rready`` to the
same skid register needs them. Lane inputs follow at +11.1 ps. The
flow's -5.1 ps is the ``test_mode`` path of ``g1200_route_17``. This is
the layout that the grade's sign-off judges.
