Runs
====

Each run that decided something, with its record. Timing is setup and hold
at SS on placed wires with ideal clocks, in ps. Overflow is the global
placer's final density overflow. No run has reached routing, so the DRC
count is not available.

================ ========== ========= ======= ===== ====== ======== ===== =================== ========================
run              level      stage     WNS     TNS   hold   overflow DRC   cell area (um2)     record
================ ========== ========= ======= ===== ====== ======== ===== =================== ========================
trial synthesis  both       synthesis                                     see record          ``trial_synthesis.rst``
slice_place_1    vmu_slice  placement 51.1    0.0   -7.2   0.099    n/a   4,665               ``slice_place_1.rst``
top_place_1      yarrow_vmu placement 13.6    0.0   -6.0   0.100    n/a   8,611               ``top_place_1.rst``
top_place_2      yarrow_vmu placement 18.4    0.0   -4.2   0.098    n/a   8,208               ``top_place_2.rst``
================ ========== ========= ======= ===== ====== ======== ===== =================== ========================
