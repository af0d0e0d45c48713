top_route_3: pins beside the strap ends
=======================================

The top with edge pins on every second track and the slice clocks
balanced (``top_route_2``). Detailed routing left 77 markers, all on M4
and M5 within 10 um of the north and south edges, and all between a pin's
wire and VSS::

  Lef58EolKeepOut  srcs: net:lane2_vst_data[47] net:VSS  (124.7520, 274.3200) on Layer M5
  Lef58EolKeepOut  srcs: net:lane0_req_wdata[45] net:VSS (130.0320, 274.3200) on Layer M5
  Lef58EolKeepOut  srcs: net:lane2_req_wdata[50] net:VSS (135.4320, 274.3200) on Layer M5

The markers repeat every 5.4 um, the pitch of the spine's M5 straps,
which run out to the die edge. A pin next to a strap pair's end breaks its
end-of-line rules. The floorplan now keeps the pins 0.1 um clear of each
strap pair, which takes about a tenth of the edge, so the arm grows to
74.5 um and the die to 311.3 x 274.3 um.

======================= ============== ==============
figure                  top_route_3    top_route_4
======================= ============== ==============
router markers          77             0
vertical arm (um)       66.7           74.5
die (um)                303.4 x 274.3  311.3 x 274.3
======================= ============== ==============
