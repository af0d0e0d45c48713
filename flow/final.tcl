# Fill, final database, DEF, netlist and parasitics

source flow/common.tcl

read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
# Decap went in before routing. The rest is plain filler, because decap
# cells put in after routing can break spacing to the wires beside them.
filler_placement $filler_cells
global_connect
check_placement

# Every output of a standard cell drives something, spare cells and the
# settings' list aside, before any final view is written.
source flow/unloaded_outputs.tcl
check_unloaded_outputs $unloaded_outputs_allowed

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build_dir/final.v

# reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
source flow/report.tcl
stage_report final
report_clock_skew
report_power -corner ss
