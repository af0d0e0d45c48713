g1200_route_3: shorter slice clock branches
===========================================

The port paths of ``g1200_route_1`` and ``g1200_route_2`` lost about a
tenth of the clock latency to the derates, because their budgets count
from the registers' mean arrival at the late corner and their capture is
at the early one with no common path. The top's tree is delayed until its
registers meet the slices', so the slices' branches and their own trees
set the latency. The branches had five BUFx8 each over about 150 um.
This run gave them three BUFx12f (``block_chain_buffers`` and
``block_delay_buffer`` in the grade's top settings), took the DMA branch's
delay out again, and set the scan port budgets of func and vx_off to 30%
of the period (250 ps) as at 1.0 GHz.

================================ ==================== ==============================
figure                           vmu_slice            yarrow_vmu
================================ ==================== ==============================
slice clock pins                                      329 to 331 ps (was 388 to 390)
top tree delay buffers                                6 (was 8)
registers' mean clock arrival                         596 ps (was 652)
setup WNS / TNS, clock tree                           -69.5 ps / -43.0 ns
setup WNS / TNS, final, flow SDC +15.3 ps / 0         -55.1 ps / -18.8 ns
setup WNS, final, func mode                           -55.1 ps, 524 endpoints
hold WNS, final, FF              +10.1 ps             +8.7 ps
cells                            29,937               65,891
Vt mix, final (R / L / SL)       26,770 / 2,515 / 652 41,323 / 13,254 / 11,314
SLVT share                       2.2%                 17.2%
================================ ==================== ==============================

The slice was laid out again only because the top's constraint files are
among its stage inputs; its result is that of ``g1200_route_2`` to the
byte. At the top the lane and command inputs now close within 5 ps, the
crossbar and burst unit within 7 ps, and the outputs and the slice
boundary have 20 ps or more in hand. What is left are the AXI4 inputs into
the DMA engine: ``axi_awvalid`` to its clock gate's enable (-55.1 ps),
``axi_rready`` to the 437 skid buffer registers (-53.5 ps), ``axi_arvalid``
(-40.2 ps) and ``axi_awlen`` (-43.1 ps). The gate stands at the top of its
own branch, clocked 238 ps before the registers' mean arrival, so its
enable has 303 ps less the gate's 44 ps setup and the derates.
