top_synth_1: the top's synthesis goal
======================================

The top's cell ceiling is now 96,000, twice the planned 48,000, so the
synthesis goal of the top no longer needs to chase cells. Until then the
top was synthesized for fewest cells with the FAx1 full adder barred,
only to stay under the old ceiling of 32,000 times the size check's 1.5.

We built the top of commit 9f38d8f (the frozen RTL, layout settings of
``top_route_8``) once more with the balanced goal and FAx1 allowed, and
took it through the whole flow with the routed slice of
``slice_route_3``. Both columns below come from the flow's own final
report on its own extraction, with the default activity, so they compare
the two goals and are not sign-off figures.

======================== ========================= ===========================
figure                   fewest cells, FAx1 barred balanced, FAx1 allowed
                         (``top_route_8``)
======================== ========================= ===========================
cells after synthesis    47,522                    48,390
cells after layout       64,730                    66,165
cell area                9,415.5 um2               9,453.1 um2
SS setup WNS             19.7 ps                   24.9 ps
FF hold WNS              11.5 ps                   6.7 ps
SLVT share               8.0%                      14.5%
total power              59.5 mW                   60.2 mW
leakage                  0.88 mW                   1.13 mW
router markers           0                         0
======================== ========================= ===========================

The top has the smallest setup margin of the two levels, so we took the
balanced goal. It gave 5.2 ps more setup slack for 1.2% more power and
0.4% more area, and its SLVT share stays far below the 32% limit. The
hold figure is the flow's and is repaired to its 5 ps margin. The
Makefile sets the goal of both levels to balanced.

On the RTL with the registered ``lite_phase`` and AXI4 write beat, the
balanced goal gives 47,782 cells.
