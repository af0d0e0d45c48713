# Netlists of the routed top, without and with supply connections

source flow/common.tcl

read_db $build_dir/final.odb
file mkdir $build_dir/views

# Taps, fillers and decap hold no logic and stay out of both, as in the final netlist.
set physical_cells [list TAPCELL* FILLER* DECAP*]
write_verilog -remove_cells $physical_cells $build_dir/views/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $build_dir/views/${level}_pg.v
