# Slice partition settings of the 1.2 GHz grade: the shared settings, and
# what differs from them

source flow/settings/vmu_slice.tcl

# floorplan
# The grade keeps the outline of the 1.0 GHz grade (Release 1.2), so that the
# chip's floorplan does not change: a core of 121.338 x 121.500 um inside a
# 1.08 um margin, 15,272 um2 of die.
set fixed_core {121.338 121.500}

# pins
# Every pin takes the layer, place and size that it has in Release 1.2.
set pin_file flow/pins/vmu_slice.tcl
