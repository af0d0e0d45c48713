# Slice abstract: LEF and one corner's timing view from the routed database

source flow/common.tcl

read_db $build_dir/final.odb

# One corner per session, since a session with several corners gives each
# view the slow clock-to-output. The SDC has no set_driving_cell, which
# write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/${level}_$corner.spef
read_spef $build_dir/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# insertion delay
# The mean clock arrival at the registers, from the clock pin, which the
# top's tree balances its own registers against.
source flow/arrival.tcl
set insertion [mean_register_arrival]
set channel [open $build_dir/${level}_$corner.insertion w]
puts $channel [format %.2f $insertion]
close $channel
puts [format "abstract: %s %s mean register clock arrival %.1f ps" $level $corner $insertion]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
