top_route_16 and top_route_17: the 1.0 GHz top from the changed RTL
===================================================================

These runs lay the 1.0 GHz grade's top out again from the RTL with the
DMA engine's new address capture, with every layer new, on the outline,
pins and pin order of Release 1.2 (pins from ``flow/pins/yarrow_vmu.tcl``,
written from Release 1.2's DEF). The settings are otherwise those of
Release 1.1's top: the same floorplan, grid, spare cell groups and
decap, and none of the 1.2 GHz grade's settings. The slice was built
from the RTL too, and its netlist and placed database came out with the
bytes of Release 1.2's (the slice of ``release_1_1``), so its later
stages were not run again and its layout is that release's.

``top_route_16`` took the first form of the change (a payload register
for each address channel), whose top scan chains were 1,051 flops long
(design review row 83). ``top_route_17`` took the form with one
register, which the release judges.

================================ =================== =================== ===================
figure                           Release 1.2         top_route_16        top_route_17
                                 (``top_eco_1``)
================================ =================== =================== ===================
setup WNS, clock tree            n/a                 +5.0 ps             +27.5 ps
setup WNS, final, flow           +37.1 ps            +55.9 ps            +55.8 ps
hold WNS, final, SS / FF         +31.6 / +10.2 ps    +32.5 / +10.8 ps    +25.5 / +10.3 ps
cells, area                      66,864, 9,633.9 um2 66,836, 9,689.5 um2 65,865, 9,698.5 um2
Vt mix (R / L / SL)              52,018 / 9,302 /    52,550 / 9,306 /    57,346 / 5,484 /
                                 5,544               4,980               3,035
SLVT share                       8.3%                7.5%                4.6%
scan chains, longest             1,047               1,051 (over)        1,049
================================ =================== =================== ===================

The top meets 1.0 GHz with more setup slack than Release 1.2, whose
base layers were laid out from older RTL and the older capture. Its Vt
mix moves toward R: the AXI4 inputs no longer reach the DMA engine's
gate and the payload's load enables, where repair had used SLVT.

Sign-off
--------

``make signoff-yarrow_vmu SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on
``top_route_17`` (code of commit 83eef4b, 94 minutes):

::

   FAIL  levels       0 of 1 items passed, 0 s
         fail vmu_slice: no run of its own has judged this GDS
   SIGNOFF FAIL yarrow_vmu (not signed off): 29 passed; failed: levels

The slice's run of that time had judged the first form of the DMA
change, and the slice's configuration reads the whole RTL, since its
bench is the top's. Every other check passed: setup +65.6 ps at SS, hold
+9.7 ps at FF (Release 1.2: +37.6 and +9.9 ps; the hold repair stops at
the same 5 ps margin, and 0.3 ps less is within a hold buffer's step),
frozen 4 of 4 against Release 1.2's DEF, drc, lvs, equiv, mutants
(28 of 30 and 18 of 20). With the level check failing, the run counted
no power for the slices (39.2 mW for the top alone in its record) and
the top's share of VDD_VX read 0.000%. The slice's run on the final RTL
then gave SIGNOFF PASS with 28 checks, and a run of the levels, power
and drop checks alone (own folder) passed all three: 169.8 mW for the
whole block (Release 1.2: 169.6 mW), worst static drop 1.44% at the top,
and the project's summed drop 1.439%, 1.504% and 1.498% on VDD_AO, VDD_VX
and VSS (Release 1.2: 1.43%, 1.51%, 1.50%).
