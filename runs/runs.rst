Runs
====

Each run that decided something, with its record. Timing is in ps: setup
WNS and TNS at SS and the worst hold over SS and FF. The placed runs give
them on placed wires with ideal clocks, the routed runs on the flow's own
extraction, and a run that reached sign-off on the sign-off command's.
Overflow is the global placer's final density overflow for placed runs
and the global router's overflow beyond real capacity for routed runs.
DRC is the router's marker count, and for a run that reached sign-off
the sign-off DRC result as well.

================ ========== ========= ======= ===== ====== ======== ===== =================== ========================
run              level      stage     WNS     TNS   hold   overflow DRC   cell area (um2)     record
================ ========== ========= ======= ===== ====== ======== ===== =================== ========================
trial synthesis  both       synthesis                                     see record          ``trial_synthesis.rst``
slice_place_1    vmu_slice  placement 51.1    0.0   -7.2   0.099    n/a   4,665               ``slice_place_1.rst``
top_place_1      yarrow_vmu placement 13.6    0.0   -6.0   0.100    n/a   8,611               ``top_place_1.rst``
top_place_2      yarrow_vmu placement 18.4    0.0   -4.2   0.098    n/a   8,208               ``top_place_2.rst``
slice_route_1    vmu_slice  timing    28.9    0.0   10.2   0        0     5,352               ``slice_route_1.rst``
slice_route_2    vmu_slice  sign-off  64.6    0.0   9.8    0        0     5,312               ``slice_route_2.rst``
top_route_1      yarrow_vmu routing   -154.0  -3467 7.0    0        n/a   9,470               ``top_route_1.rst``
top_route_2      yarrow_vmu routing   -59.1   -545  9.0    0        199   9,453               ``top_route_2.rst``
top_route_3      yarrow_vmu routing   2.9     0.0   8.8    0        77    9,093               ``top_route_3.rst``
top_route_4      yarrow_vmu sign-off  19.2    0.0   11.4   0        0     9,541               ``top_route_4.rst``
slice_route_3    vmu_slice  sign-off  53.6    0.0   9.4    0        0     5,309               ``slice_route_3.rst``
top_route_5      yarrow_vmu routing   24.1    0.0   12.4   0        2     9,505               ``top_route_5.rst``
top_crossings_1  yarrow_vmu crossings                                                         ``top_crossings_1.rst``
top_route_6      yarrow_vmu routing   -13.1   -19.7 11.2   0        0     9,355               ``top_route_6.rst``
top_route_7      yarrow_vmu sign-off  8.1     0.0   10.5   0        0     9,389               ``top_route_7.rst``
top_route_8      yarrow_vmu sign-off  14.6    0.0   11.3   0        0     9,416               ``top_route_8.rst``
top_synth_1      yarrow_vmu routing   24.9    0.0   6.7    0        0     9,453               ``top_synth_1.rst``
top_views_1      yarrow_vmu views     19.7    0.0                          9,416               ``top_views_1.rst``
top_audit_1      yarrow_vmu audit                                                             ``top_audit_1.rst``
top_ir_1         yarrow_vmu ir                                                                ``top_ir_1.rst``
top_route_9      yarrow_vmu routing   44.7    0.0   10.4   0        0     9,418               ``top_route_9.rst``
top_route_10     yarrow_vmu sign-off  46.1    0.0   9.6    0        0     9,461               ``release_1_0.rst``
release_1_0      both       sign-off                                                          ``release_1_0.rst``
top_views_2      yarrow_vmu views                                                             ``top_views_2.rst``
slice_route_4    vmu_slice  final     40.9    0.0   10.3   n/r      0     5,349               ``slice_route_4.rst``
slice_route_5    vmu_slice  final     31.8    0.0   12.3   n/r      0     5,342               ``slice_route_4.rst``
slice_route_6    vmu_slice  final     44.8    0.0   10.1   n/r      0     5,338               ``slice_route_4.rst``
top_route_11     yarrow_vmu final     30.3    0.0   10.3   n/r      0     9,581               ``top_route_11.rst``
top_route_12     yarrow_vmu final     48.4    0.0   10.3   n/r      0     9,583               ``top_route_11.rst``
top_route_13     yarrow_vmu final     59.4    0.0   10.5   n/r      0     9,593               ``top_route_11.rst``
drc_windows_1    both       drc                                                               ``drc_windows_1.rst``
slice_route_7    vmu_slice  sign-off  49.1    0.0   9.5    n/r      0     5,338               ``release_1_1.rst``
top_route_14     yarrow_vmu sign-off  37.6    0.0   10.0   n/r      0     9,634               ``release_1_1.rst``
release_1_1      both       sign-off                                                          ``release_1_1.rst``
slice_route_8    vmu_slice  final     44.8    0.0   10.1   n/r      0     5,338               ``top_route_15.rst``
top_route_15     yarrow_vmu sign-off  37.1    0.0   8.1    n/r      0     9,620               ``top_route_15.rst``
top_eco_1        yarrow_vmu sign-off  37.6    0.0   9.9    n/a      0     9,634               ``release_1_2.rst``
top_views_4      yarrow_vmu views                                                             ``release_1_2.rst``
release_1_2      both       sign-off                                                          ``release_1_2.rst``
drc_windows_2    yarrow_vmu drc                                                               ``drc_windows_2.rst``
g1200_route_1    vmu_slice  final     19.3    0.0   11.0   n/r      0     5,296               ``g1200_route_1.rst``
g1200_route_1    yarrow_vmu final     -110.4  -80k  4.8    n/r      0     9,736               ``g1200_route_1.rst``
g1200_route_2    vmu_slice  final     15.3    0.0   10.1   n/r      0     5,389               ``g1200_route_2.rst``
g1200_route_2    yarrow_vmu final     -77.0   -89k  1.1    n/r      0     9,887               ``g1200_route_2.rst``
g1200_route_3    yarrow_vmu final     -55.1   -19k  8.7    n/r      0     9,661               ``g1200_route_3.rst``
g1200_route_4    yarrow_vmu final     -61.3   -17k  7.0    n/r      0     9,723               ``g1200_route_4.rst``
g1200_route_5    vmu_slice  sign-off  36.2    0.0   9.7    n/r      0     5,389               ``g1200_route_5.rst``
g1200_route_6    yarrow_vmu cts       -69.5   -43k  8.1    n/a      n/a                       ``g1200_route_6.rst``
g1200_route_7    yarrow_vmu sign-off  -24.2   -4.6k n/r    n/r      n/r   9,817               ``g1200_route_7.rst``
g1200_route_8    yarrow_vmu final     -28.3   -8.7k 3.9    n/r      0     9,784               ``g1200_route_8.rst``
g1200_route_9    yarrow_vmu eco       -66.3   -3.4k 3.1    n/r      0     9,721               ``g1200_route_9.rst``
g1200_route_10   yarrow_vmu sign-off  -30.0   -12k  8.1    n/r      0     9,900               ``g1200_route_10.rst``
g1200_route_11   yarrow_vmu cts       -120.9  -43k  3.1    n/a      n/a                       ``g1200_route_11.rst``
g1200_route_12   yarrow_vmu final     -54.7   -69   4.7    n/r      0     9,735               ``g1200_route_12.rst``
g1200_route_13   yarrow_vmu eco       -30.2   -2.1k 4.3    n/r      0     9,901               ``g1200_route_13.rst``
g1200_route_14   yarrow_vmu final     1.5     0.0   -0.0   n/r      0     9,829               ``g1200_route_14.rst``
g1200_route_15   yarrow_vmu final     -8.8    -77   10.5   n/r      0     9,688               ``g1200_route_15.rst``
g1200_route_16   yarrow_vmu cts       -15.1   -0.8k -72.4  n/a      n/a                       ``g1200_route_16.rst``
g1200_route_17   yarrow_vmu final     -0.4    -0.4  8.0    n/r      0     9,835               ``g1200_route_17.rst``
g1200_route_18   yarrow_vmu sign-off  -0.8    -1.2  8.2    n/r      0     9,833               ``g1200_route_18.rst``
g1200_route_19   yarrow_vmu sign-off  2.3     0.0   10.8   n/r      0     9,834               ``g1200_route_19.rst``
top_route_16     yarrow_vmu final     55.9    0.0   10.8   n/r      0     9,690               ``top_route_16.rst``
top_route_17     yarrow_vmu sign-off  65.6    0.0   9.7    n/r      0     9,698               ``top_route_16.rst``
release_2_0      both       sign-off                                                          ``release_2_0.rst``
g1200_route_20   yarrow_vmu final     -5.0    -34   1.2    n/r      0     9,664               ``g1200_route_20.rst``
g1200_route_21   yarrow_vmu sign-off  0.5     0.0   5.6    n/r      0     9,738               ``g1200_route_21.rst``
g1200_route_22   yarrow_vmu final     9.0     0.0   0.4    n/r      0     9,736               ``g1200_route_22.rst``
top_route_18     yarrow_vmu sign-off  51.6    0.0   8.9    n/r      0     9,670               ``top_route_18.rst``
slice_route_9    vmu_slice  sign-off  74.5    0.0   9.7    n/r      0     5,376               ``slice_route_9.rst``
g1200_route_23   vmu_slice  sign-off  42.2    0.0   10.1   n/r      0     5,345               ``slice_route_9.rst``
top_route_19     yarrow_vmu final     45.8    0.0   11.3   n/r      0     9,723               ``top_route_19.rst``
top_route_20     yarrow_vmu final     47.7    0.0   12.2   n/r      0     9,719               ``top_route_19.rst``
top_route_21     yarrow_vmu final     49.0    0.0   12.9   n/r      0     9,595               ``top_route_19.rst``
top_route_22     yarrow_vmu sign-off  40.9    0.0   11.6   n/r      0     9,630               ``top_route_19.rst``
g1200_route_24   yarrow_vmu routing   -144.7  -29k  2.3    n/r      n/a   n/r                 ``g1200_route_24.rst``
g1200_route_25   yarrow_vmu final     -45.0   n/r   11.1   n/r      0     9,916               ``g1200_route_24.rst``
g1200_route_26   yarrow_vmu final     -24.2   n/r   8.7    n/r      0     9,718               ``g1200_route_24.rst``
g1200_route_27   yarrow_vmu eco       -22.6   n/r   5.8    n/r      n/a   n/r                 ``g1200_route_24.rst``
g1200_route_28   yarrow_vmu final     -13.7   n/r   8.0    n/r      0     9,701               ``g1200_route_24.rst``
g1200_route_29   yarrow_vmu final     -5.8    n/r   9.8    n/r      0     9,716               ``g1200_route_24.rst``
g1200_route_30   yarrow_vmu eco       -19.1   n/r   8.8    n/r      n/a   n/r                 ``g1200_route_24.rst``
g1200_route_31   yarrow_vmu final     -19.1   n/r   6.2    n/r      0     9,782               ``g1200_route_24.rst``
g1200_route_32   yarrow_vmu final     1.7     n/r   -3.9   n/r      0     9,765               ``g1200_route_24.rst``
g1200_route_33   yarrow_vmu final     -13.0   n/r   4.3    n/r      0     n/r                 ``g1200_route_24.rst``
g1200_route_34   yarrow_vmu final     1.7     n/r   -3.9   n/r      0     n/r                 ``g1200_route_24.rst``
g1200_route_35   yarrow_vmu final     -1.4    n/r   10.4   n/r      0     9,769               ``g1200_route_24.rst``
g1200_route_36   yarrow_vmu final     -12.5   n/r   10.5   n/r      0     9,763               ``g1200_route_24.rst``
g1200_route_37   yarrow_vmu final     0.4     n/r   8.0    n/r      0     9,768               ``g1200_route_24.rst``
g1200_route_38   yarrow_vmu final     0.7     n/r   2.1    n/r      0     9,835               ``g1200_route_24.rst``
g1200_route_39   yarrow_vmu final     1.9     n/r   9.2    n/r      0     n/r                 ``g1200_route_24.rst``
g1200_route_40   yarrow_vmu final     -18.0   n/r   6.2    n/r      0     9,799               ``g1200_route_24.rst``
g1200_route_41   yarrow_vmu final     4.8     n/r   6.3    n/r      0     9,799               ``g1200_route_24.rst``
g1200_route_42   yarrow_vmu sign-off  5.8     0.0   7.4    n/r      0     9,760               ``g1200_route_24.rst``
================ ========== ========= ======= ===== ====== ======== ===== =================== ========================

``slice_route_1`` reached the sign-off command's timing group only, and
``top_route_1`` stopped at detailed routing, so its timing is the clock
tree stage's. The sign-off run of ``top_route_4`` is in its record. The
sign-off run of ``top_route_7`` was stopped before its DRC deck, mutant
draws and level check ended, so its row gives the flow's figures.
``top_crossings_1`` is a set of crossing checks on one netlist. ``top_views_1``
built the hand-off views from a copy of the database of ``top_route_8``,
and its timing is that of the views read back at SS.
The runs from ``slice_route_4`` and ``top_route_11`` on give the final
stage's figures on the flow's own extraction, and their global router's
overflow was not read (n/r). ``drc_windows_1`` runs the DRC deck on the
release layout with further seeds. ``slice_route_7`` and ``top_route_14``
are the layouts that the full sign-off run ``release_1_1`` built.
``slice_route_8`` and ``top_route_15`` built both levels from the RTL of
Release 1.2, which is not the release; ``top_route_15``'s timing is the
sign-off command's slack check alone. ``top_eco_1`` is the metal-only
change of Release 1.2 on the top of ``release_1_1``, which the full
sign-off run ``release_1_2`` made and judged, and ``top_views_4`` its
views. Release 1.2's slice is that of ``release_1_1``.
``drc_windows_2`` runs the DRC deck on the top of Release 1.2 with
further seeds.
The ``g1200_route`` runs lay out the 1.2 GHz grade (TNS in ps, k for
thousands). Their final-stage figures are the flow's own, a sign-off row
is the sign-off command's, and rows 6, 9, 11 and 13 stopped before the
final stage, whose last stage they name. ``g1200_route_7`` reached the
sign-off command up to its slack and electrical checks, and was stopped
for ``g1200_route_10``. ``g1200_route_12`` and ``g1200_route_13`` are
trials of an RTL change that is not in the project.
``g1200_route_18``'s sign-off row is its slack check alone, from a run
stopped after it (``g1200_route_19.rst``).
``g1200_route_14`` and ``top_route_16`` are the first form of the DMA
engine's address capture (a payload register for each channel), whose
scan chains came out one flop too long; the later runs are the form with
one register. From ``g1200_route_17`` on, the WNS of the 1.2 GHz rows is
that of the sign-off modes (func and vx_off SDC) on the flow's
extraction; the flow's own SDC gave -5.1 ps there on a ``test_mode``
path that the sign-off modes hold by case analysis. ``g1200_route_16``
was stopped during routing, so its row gives the clock tree stage's
figures. ``top_route_16`` and ``top_route_17`` lay the 1.0 GHz top out
from the RTL on Release 1.2's outline and pins; their slice is that of
``release_1_1``, rebuilt byte for byte.
``release_2_0`` is the release run of Release 2.0 (commit 1a84564): it
built both grades from the RTL, with the layouts of ``top_route_17`` and
``g1200_route_19`` byte for byte, and judged all four levels.
``g1200_route_20`` to ``g1200_route_22`` and ``top_route_18`` lay both
grades' tops out from the RTL with synchronized resets and the write
fence (commit c341375 on); ``g1200_route_20``'s WNS is the flow's own
SDC, whose ends all lie in the sign-off modes too, and the later 1.2 GHz
rows give the sign-off modes on the flow's extraction, since the flow's
SDC there carries margins of its own.
``slice_route_9`` to ``g1200_route_42`` lay both grades out from the RTL
with the slice flush, the fair arbiters and no write fence (commit
c7bec80 on). From ``g1200_route_25`` on, the 1.2 GHz rows give the
sign-off modes on the flow's extraction, at SS for setup and over SS and
FF for hold, and runs 26 to 37 and 39 came from a synthesis that could
not read their flow SDC (``g1200_route_24.rst``). ``g1200_route_24``'s
row is the flow's own SDC at the routing stage; runs 27 and 30 stopped
at the final stage, so their rows give the ECO's database.
``runs/signoff.csv`` holds the main figures of the last full sign-off run
of each level, as the sign-off command writes them with ``--record``.
