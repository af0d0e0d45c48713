# Slice partition settings of the 1.2 GHz grade: the shared settings, and
# what differs from them

source flow/settings/vmu_slice.tcl

# Nothing differs: both grades keep the outline and pins of Release 1.2.
