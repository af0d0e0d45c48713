# Constraints of one mode, resolved on the routed top into one plain file

source flow/common.tcl

set mode $env(VIEW_MODE)
read_db $build_dir/final.odb
file mkdir $build_dir/views

# The mode files take their port budgets from a procedure of the sign-off
# installation. With the tree taken as built, each budget resolves to the
# register nearest the mean clock arrival at this session's corner, and
# write_sdc gives it as a reference pin, so the file reads on its own.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $build_dir/views/${level}_$mode.sdc
