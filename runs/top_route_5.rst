top_route_5: the top around the larger slice
=============================================

The top of commit 7b6402b, rebuilt around the slice of ``slice_route_3``
(123.5 x 123.7 um) with 30 ps of setup margin in its repairs. Flat timing
of the clean rebuild at commit 9e09dff had read the staging SRAMs' write
data 23.1 ps short at SS while the top alone met it by 5.2 ps, so the top
now keeps that much in hand.

::

  floorplan: vertical arm 74.520 um (pins 74.5, routes 54.4), horizontal arm 37.260 um
  floorplan: yarrow_vmu die 321.516 x 284.580 um
  final: yarrow_vmu ss setup wns 24.1 ps tns 0.0 ps, hold wns 34.9 ps tns 0.0 ps
  final: yarrow_vmu ff setup wns 215.0 ps tns 0.0 ps, hold wns 12.4 ps tns 0.0 ps
  final: yarrow_vmu 66285 cells, 9505.1 um2, SLVT 5.5%

Setup at SS rose from +5.2 ps to +24.1 ps. Detailed routing and the ECO's
reroute each ended with two markers that no pass removed:

::

  violation type: Short
          srcs: net:scan_in[10] inst:u_slice3
          bbox = (197.9820, 5.5680) - (197.9950, 5.6000) on Layer M6
  violation type: Short
          srcs: net:lane1_vst_data[16] inst:u_slice1
          bbox = (197.9820, 278.2720) - (197.9950, 278.3040) on Layer M6

Both pins had been placed at the very end of the vertical arm's span
(``scan_in[10]`` on M7 from x = 197.952 to 197.984 um, against the slices'
edge at 197.982 um), so the wire that reaches the pin touches the slice's
obstruction. The pin placer now keeps 1 um inside each end of the span,
and the arm is widened by that much. The run was not taken to sign-off.
