g1200_route_6: useful skew in the tree builder
==============================================

This run let the tree builder spend up to 40 ps of skew on data paths
(``-useful_skew 40``) on the settings of ``g1200_route_5``, in a build
folder of its own, to move the DMA engine's registers later where the
AXI4 inputs need it and its outputs can give it.

The tree came out as in ``g1200_route_5``: the clock tree stage reported
the same -69.5 ps and -42,966.9 ps of TNS at SS to the tenth of a ps, so
the option moved nothing. The run was stopped during its last layout
stage and the option taken out again.
