# Routed ECO: setup, hold and limits on extracted wires, rerouted in place

source flow/common.tcl

read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
source flow/report.tcl
stage_report route

repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -hold_args [list -max_buffer_percent $hold_buffer_percent]
global_connect

detailed_route -check_only
check_wiring
extract_parasitics -for_timing -ext_model_file $rules
stage_report eco

write_db $build_dir/5_3_eco.odb
