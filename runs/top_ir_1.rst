top_ir_1: the top's static drop at the staging SRAMs
====================================================

In ``top_route_8`` the top's drop was 2.12% on VDD_AO and 1.96% on VSS at
peak, against its share of 1.6%, both worst at staging SRAM
``u_dma.g_stage[0]`` (14.8 and 13.7 mV). Read along the supply path, the
cells beside that SRAM sat at about 7.5 mV on VDD_AO, 3.7 mV at the
VDD_AO bump 33 um away and 7 mV less than the SRAM. The solver's branch
currents showed the SRAM's supply climbing from its M4 stripes through a
single M5 strap of the spine (5.4 um pitch, only one of each net crosses
the 8.36 um SRAM) and the M6 straps to one M7 strap. So the larger part of
the drop lay in the SRAM's own connection to the grid, and the rest in
the distance to the bump.

We judged two ideas apart, each on the ir check alone with its own
output folder, and then together. The ir check reads the slices' power
from their own sign-off run, and the first two trials ran without it,
so their VDD_VX and VSS figures leave the slices out. Their VDD_AO
figures are complete.

=============== ================== =========================== ====== ====== ====== ===================
run             SRAM places        straps over the SRAMs       VDD_AO VDD_VX VSS    note
=============== ================== =========================== ====== ====== ====== ===================
top_route_8     one at each side   spine's (M5, M6 5.4 um)     2.12%  1.36%  1.96%  before
ir_place_1      back to back under spine's                     1.49%  n/a    2.10%  no slice power
                the VDD_AO bump
ir_straps_1     one at each side   M5 1.08, M6 2.16 um         1.51%  n/a    1.03%  no slice power
ir_straps_2     one at each side   M5 1.08, M6 2.16 um         1.51%  1.36%  1.36%
ir_both_1       back to back       M5 1.08, M6 2.16 um         7.77%                one SRAM fed by one
                                                                                    M6 strap
ir_both_2       back to back       M5 1.08, M6 2.16, M7 5.4 um 1.01%  1.36%  1.59%
ir_straps_3     one at each side   M5 1.08, M6 2.16, M7 5.4 um 1.43%  1.36%  1.36%  taken
=============== ================== =========================== ====== ====== ====== ===================

Moving both SRAMs under the VDD_AO bump took VDD_AO down, but both then
drew their ground current at one spot 45 to 50 um from every VSS bump,
and VSS rose. With the denser M5 and M6 straps alone, the SRAM that no
VDD_AO M7 strap of the spine crossed (``ir_both_1``, after the move) drew
all of its current through one M6 strap at its edge, so the SRAMs' grid
got M7 straps of its own, joined to M8. The SRAMs stay at the sides of
the arm, each between a VSS bump and the VDD_AO bump, with M5, M6 and M7
straps of their own (``ir_straps_3``): 1.43% on VDD_AO, worst at
``u_dma.g_stage[0]`` (10.0 mV), and 1.36% on VSS, worst at ``u_slice3``.

The placement trials and ``ir_both_*`` ran on a top with the W beat
register and the since withdrawn register of ``lite_phase``, the others
on the frozen RTL. Neither change moves the drop by more than its cells'
share of the power. The ``ir_place_1`` layout had first put the SRAM that
faces east off the common pitch of the site and the M3 to M7 tracks, and
the router left four shorts beside its M4 stripes; placed in whole steps
of 1.728 um from the proven spot, it routed clean.
