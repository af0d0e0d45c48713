Trial synthesis of the slice and the top
========================================

Synthesis of the slice at each accepted ``QUEUE_DEPTH``, and of the top with
the slice as a black box, from the RTL and constraints of commit a343583,
with ``tools/synth.tcl`` at SS and the flow SDC of each level. The depth was
changed in a copy of ``rtl/vmu_pkg.sv`` outside the repository.

Slice
-----

============ ======= ========= ============ ================
QUEUE_DEPTH  cells   registers area (um2)   flops a chain
============ ======= ========= ============ ================
4            13,458  4,681     5,141        586
6            17,357  6,377     5,896        798
8            21,311  8,073     6,643        1,010
9            22,460  8,921     6,959        1,116
10           24,868  9,769     7,368        1,222
12           27,844  11,465    8,063        1,434
============ ======= ========= ============ ================

The area column is synthesis's, macros included. Each step of the depth
adds about 850 flops and 1,600 cells, almost all in the eight tag queues.
Depth 10 comes nearest the estimate of 24,000 cells (3.6% over), but its
9,769 flops make chains of 1,222 flops over the eight slice chains that
the package fixes. Depth 8, the planned value, gives 21,311 cells, and
23,219 after scan, the scan_en tree and repair in the first placed run
(``slice_place_1``), which is close to the plan's figure of 24,000 with
scan and repair. Its chains are 1,010 flops long.

We recommend keeping ``QUEUE_DEPTH = 8``. A deeper queue needs more
``SLICE_CHAINS``, which changes the slice's scan ports.

Top
---

The top synthesized to 48,207 standard cells, 12,255 of them scan flops and
1,265 kept clamp and clock gate cells. The depth barely moves it (one run
at depth 5 on an earlier crossbar differed by 0.2%). The estimate was
16,000 cells, and the locked ceiling is 32,000, so the top is 51% over its
ceiling. Most of the flops are in the crossbar (10,416 before its queues
went to three entries), then the DMA engine (1,589) and the burst unit
(1,451).

With ``TOP_CHAINS = 8`` the top's 12,255 flops make chains of 1,532 flops.
About 1,000 flops a chain needs 13 top chains, or fewer top flops.

Not checked
-----------

These counts are synthesis estimates before layout, and the top's were
taken while the crossbar was still changing. Throughput at each depth was
not simulated here.
