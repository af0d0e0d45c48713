g1200_route_19: hold buffers made faster where they must stay
=============================================================

The top's sign-off run on ``g1200_route_18`` (commit 0b6288b, stopped
after its slack check) passed lock, size, structure, design, equiv,
frozen, placement, coverage, lvs, bench, rtl, grid, parasitics,
electrical, corners and crossings, and missed setup on two ends:

::

   OPEN  slack        67 of 69 items passed, 1387 s
         fail setup/func/SS: -0.00077 ns (at least 0), axi_rready to
         u_dma.skid_last[0]$_DFFE_PP_/D; 2 of 26201 endpoints miss
         fail setup/vx_off/SS: -0.00077 ns (at least 0), the same ends

The flow's extraction had given that path +1.7 ps. It holds two hold
buffers that the removal rule of ``g1200_route_18`` kept: a BUFx6f SLVT
at the input, with five loads, and a BUFx2 on the way. The routed ECO now
tries a faster Vt of such a buffer, L and then SL, and keeps it where the
hold slack through it stays at 5 ps (``flow/eco.tcl``, commit 1304725).
The sign-off run was stopped, and the ECO was run again on the same
routed database.

================================ =================== ===================
figure                           g1200_route_18      g1200_route_19
================================ =================== ===================
hold buffers taken out           31                  8
hold buffers made faster         0                   60 (38 BUFx2 and 18
                                                     BUFx4 to L, 4 BUFx2
                                                     to SL)
setup WNS, final, func and       +1.7 ps             +4.2 ps
vx_off SDC
setup WNS, sign-off              -0.77 ps            see below
hold WNS, final, SS / FF         +8.2 / +9.5 ps      +7.7 / +9.4 ps
cells, area                      67,361, 9,832.7 um2 67,384, 9,834.4 um2
Vt mix (R / L / SL)              43,664 / 7,991 /    43,631 / 8,043 /
                                 15,706              15,710
SLVT share                       23.3%               23.3%
================================ =================== ===================

The worst end is now ``axi_rready`` into ``u_dma.skid_data[8]`` (+4.2 ps
on the flow's extraction), whose only hold buffer is the SLVT one at the
input. Lane inputs follow at +11.1 ps.
