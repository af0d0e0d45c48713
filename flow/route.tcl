# Global routing with repair on routed estimates, then detailed routing

source flow/common.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global route
global_route -congestion_report_file $build_dir/logs/5_1_congestion.rpt
estimate_parasitics -global_routing
source flow/report.tcl
stage_report global_route_before_repair

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/logs/5_1_congestion_repair.rpt

# decap
# Decap goes into the gaps beside the units that switch most, before
# detailed routing, so that the router sees it.
source flow/decap.tcl
place_decap_cells $decap_units $decap_cells $decap_reach $decap_share $decap_unit_cap
check_placement
global_connect

estimate_parasitics -global_routing
stage_report global_route
write_db $build_dir/5_1_global_route.odb

# detailed route
detailed_route -output_drc $build_dir/logs/5_2_route_drc.rpt -verbose 1

write_db $build_dir/5_2_route.odb
