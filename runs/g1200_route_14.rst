g1200_route_14: the top from the changed RTL, a payload register per channel
============================================================================

This run laid the 1.2 GHz grade's top out from the DMA engine's new
address capture in its first form (commit ef05a47: a payload register
for each AXI4 address channel, the ready registers on the free clock, the
output buffer's load enables formed for both values of the ready input).
The DMA engine's branch was no longer delayed by a buffer, since the
reason for that delay, the address valid inputs reaching the engine's
clock gate, was gone. The slice was that of ``g1200_route_5``, unchanged.

================================ =================== ===================
figure                           g1200_route_10      g1200_route_14
================================ =================== ===================
setup WNS / TNS, clock tree      -48.9 ps / -18.1 ns -37.6 ps / -13.9 ns
setup WNS, final, flow           -27.3 ps            +1.5 ps
hold WNS, final, SS / FF         n/r / +5.2 ps       -0.0 / +4.1 ps
cells, area                      68,493              67,710, 9,829.2 um2
Vt mix (R / L / SL)              46,623 / 7,383 /    41,785 / 12,865 /
                                 14,487              13,060
SLVT share                       21.2%               19.3%
================================ =================== ===================

At placement, with ideal clocks, every group at SS had at least 30 ps
(``axi_rready`` to the output buffer +35.8 ps, lane inputs +30.5 ps).
After routing the worst ends were ``axi_rready`` into the output
buffer's skid entries (+1.5 ps, 327 endpoints under 20 ps) and
``lane1_req_valid`` into its crossbar queue (+6.4 ps). The AXI4 address
inputs no longer set the slack. The register at the mean of the clock
arrivals gave the port budgets their reference, and the capture of
``axi_rready`` paths at the DMA engine's early arrival left about 80 ps
of derate on 578 ps of latency.

The project's flat check on this layout (slice with its sign-off
parasitics, top with the flow's) gave setup -5.1 ps in func at SS
(``u_rst_sync`` to ``lane1_vst_ready``), -0.4 ps in vx_off at SS
(``axi_rready`` into the skid entries), hold -14.7 ps in func and shift
at SS (``axi_awvalid`` into ``w_row``), skew 41.4 ps at SS and 32.6 ps at
FF, and every FF corner passing. In func the flat check takes its port
reference from a slice register, on the slices' branch, so an output
path gets no common-path credit there (about 36 ps in the top alone)
and the reference is about 11 ps earlier than the top's own.

The design review of this RTL then found the top's scan chains one flop
over their limit (1,051 against 1,050, design review row 83), and the
capture was changed to one register for both channels before any
sign-off run. This layout was not signed off.
