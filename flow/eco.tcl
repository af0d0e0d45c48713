# Routed ECO: setup, hold and limits on extracted wires, rerouted in place

source flow/common.tcl

read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# extracted wires
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_3_route.spef
read_spef $build_dir/5_3_route.spef
source flow/report.tcl
stage_report route

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
check_placement
global_connect

# reroute
detailed_route -output_drc $build_dir/logs/5_3_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
stage_report eco

write_db $build_dir/5_3_eco.odb
