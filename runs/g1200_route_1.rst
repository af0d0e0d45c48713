g1200_route_1: first layout of the 1.2 GHz grade
================================================

The first layout of the grade took both levels from the RTL with the
grade's constraints at 833 ps and the shared settings unchanged, to see
where the time goes before any change for the grade. It ran
``make grade-1200-gds grade-1200-abstract NUM_THREADS=8`` on the grade's
first configuration (the commit after f214654, before its pins were taken
from Release 1.2). Slack is the flow's own at its final stage, and at the
top also from a timing session of our own with the func mode file of
sign-off on the final database and its extracted parasitics.

================================ ============ =====================
figure                           vmu_slice    yarrow_vmu
================================ ============ =====================
setup WNS at placement           +56.1 ps     -295.4 ps
setup WNS / TNS, clock tree      +0.1 ps / 0  -131.7 ps / -181.5 ns
setup WNS / TNS, final, flow SDC +19.3 ps / 0 -110.4 ps / -80.4 ns
setup WNS, final, func mode      n/a          -110.3 ps
hold WNS, final, FF              +11.0 ps     +4.8 ps
cells                            29,477       66,859
SLVT share                       8.1%         14.1%
================================ ============ =====================

The slice closed nearly as it stands. Its pins, however, came out of the
pin placer in another order than in Release 1.2, since the placer follows
the netlist, so the grade takes every pin from a file written from
Release 1.2's DEF from the next run on.

At the top, the placement's worst paths ran from ``test_mode`` through
the reset synchronizers' bypass to the outputs (-295 ps). They exist in no
sign-off mode, but timing repair spent SLVT cells on them (23.6% at
placement). In the func mode the failing endpoints were nearly all port
paths: ``axi_awvalid`` to the DMA engine's clock gate enable (-110.3 ps),
the AXI4 handshakes into the DMA engine (-100 ps), ``cmd_row`` into the
burst unit (-70 ps) and the lane requests into the crossbar queues
(-45 ps). Every port budget counts from the registers' mean clock arrival
at the late corner (653 ps), and the capturing register is clocked at the
early corner with no common clock path, so these paths lost about 85 ps
to the derates alone.

The R/L split of the cells was not kept for this run; the SLVT share comes
from the final stage's report.
