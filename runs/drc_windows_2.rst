drc_windows_2: further DRC windows on the Release 1.2 top
=========================================================

The sign-off command's drc check runs the deck on a sample of the die's
10 um windows, 192 of the top's 957, and ``--seed`` draws another
sample. On the top of Release 1.2 each seed below ran ``signoff run
signoff/yarrow_vmu.toml --only drc --seed N -j 3`` with its own
``--out``, at a low priority beside the release's other runs, in a clone
of commit 73b462c whose build folder held the release build of the
metal-only change. That layout is the one the full sign-off run
``release_1_2`` built: its DEF, netlist and SPEF have the same bytes, and
``scripts/gds_compare.py`` finds no layer of the two GDS files that
differs.

============= ===== ========= ============ ========== ============
level         seed  windows   violations   stock      minutes
============= ===== ========= ============ ========== ============
yarrow_vmu    1     192       0            177,519    77
yarrow_vmu    2     192       0            183,627    78
yarrow_vmu    3     192       0            179,351    86
yarrow_vmu    4     192       0            179,111    85
yarrow_vmu    5     192       0            175,917    80
yarrow_vmu    6     192       0            180,427    81
============= ===== ========= ============ ========== ============

"Stock" counts the markers in the rules that stock blocks break too,
which the check does not judge. Every seed that ran passed with no marker
in a judged rule::

  PASS  drc          3 of 3 items passed
          note: the deck ran on 192 of the die's 957 windows; --seed draws others

The change touched 14 nets near the register port's spare group
``csr1``, at the south edge of the vertical arm. The report does not
name the windows it drew. The estimate below finds three drawn windows
over the change, and the router reported no violation on the rerouted
nets (``6_metal_eco.log``: 0 violations).

Seeds 7 to 10 did not run. At about 80 minutes a seed on three cores,
beside the release's sign-off and ``--release`` runs, the time allowed
six. Seed 7 was started after seed 5 and stopped after about two
minutes, so that its cores went to the top's ``--release`` run, and its
folder holds no result.

``scripts/drc_windows.py`` estimates the windows that each run drew from
the clips it leaves, by the overlap of each clip's layers, which lies
inside its window (it fails on a run folder without clips). With the
sample of the full run ``release_1_2`` first:

=========================== ======= ===== ==========
draw                        windows new   drawn so far
=========================== ======= ===== ==========
``release_1_2``             189     189   189
seed 1                      190     71    260
seed 2                      191     42    302
seed 3                      190     29    331
seed 4                      190     25    356
seed 5                      191     19    375
seed 6                      190     15    390
=========================== ======= ===== ==========

About 390 of the 957 windows are drawn. Each seed adds fewer, since the
draws are not uniform, so this record does not show that every window
has been drawn. Three drawn windows reach the box that holds every
shape of the change, (171.2, 1.4) to (177.8, 19.5) um, which ``make
release-compare`` prints: column 17, rows 0 to 2.
