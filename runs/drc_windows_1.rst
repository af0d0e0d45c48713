drc_windows_1: further DRC windows on the Release 1.0 layout
============================================================

The sign-off command's drc check runs the deck on a sample of the die's
10 um windows: 36 of the slice's 169 and 192 of the top's 957 in
``release_1_0``. ``--seed`` draws another sample. Each seed below ran
``signoff run SIGNOFF --only drc --seed N -j 3`` with its own ``--out``,
in a checkout of commit 4e96b57 whose build folder held the databases and
GDS of ``release_1_0``.

===================== ===== ========= ============ ========== ============
level                 seed  windows   violations   stock      minutes
===================== ===== ========= ============ ========== ============
vmu_slice             1     36        0            26,318     11
vmu_slice             2     36        0            25,936     13
vmu_slice             3     36        0            26,652     12
vmu_slice             4     36        0            27,491     13
vmu_slice             5     36        0            26,725     13
vmu_slice             6     36        0            26,928     27
vmu_slice             7     36        0            26,443     14
vmu_slice             8     36        0            25,605     19
vmu_slice             9     36        0            26,681     13
vmu_slice             10    36        0            27,010     15
yarrow_vmu            1     192       0            179,197    85
===================== ===== ========= ============ ========== ============

"Stock" counts the markers in the rules that stock blocks break too,
which the check does not judge. Every run passed with no marker in a
judged rule::

  PASS  drc          3 of 3 items passed
          note: the deck ran on 192 of the die's 957 windows; --seed draws others

The report names the number of windows but not which ones, so each level
was to get ten seeds. The slice got ten. The top got one: a seed of the
top takes about 85 minutes on three cores, and the machine's cores went
to the layout and sign-off of Release 1.1 first. A second top seed was
started and stopped after 35 minutes, to leave memory to the release
run's ``--release`` check. Nine top seeds are still to run.

An estimate of the windows drawn comes from the window files that the
check leaves in its folder, by the overlap of each clip's layers, which
lies inside its window. It is only an estimate, since a clip over a macro
may place its window a cell off. With the draw of ``release_1_0``, the
slice's seeds 1 to 7 reached about 90 of 169 windows, and seeds 8 to 10
only two more, 92 in all. The top's draw and seed 1 shared about 118 windows and
reached about 266 of 957. The draws are not uniform, so more seeds reach
new windows ever more slowly, and this record does not show that every
window has been drawn.

The sign-off run of Release 1.1 (``release_1_1``) drew its own sample of
the new layout at each level.
