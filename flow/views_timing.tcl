# Timing view and parasitics of the routed top at one corner and power state

source flow/common.tcl

set state $env(VIEW_STATE)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb

# One corner per session, since with several loaded every view gets the slow
# clock-to-output.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same
# wires. The func session of each corner extracts them, and the vx_off
# session reads its file.
set spef $views_dir/${level}_$corner.spef
if {$state eq "func"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

write_timing_model -library_name ${level}_${corner}_$state -cell_name $level $views_dir/${level}_${corner}_$state.lib

# clock insertion
source flow/arrival.tcl
puts [format "views: %s %s mean register clock arrival %.1f ps" $corner $state [mean_register_arrival]]

# paths through the slices
# With VDD_VX off no path may touch a slice pin. With both rails on the
# boundary paths must be there, or the holds of vx_off leaked into the view.
set through [llength [find_timing_paths -through [get_pins u_slice*/*] -path_delay max -group_path_count 1]]
set verdict [expr {($state eq "vx_off") == ($through == 0) ? "PASS" : "FAIL"}]
puts "views: $verdict $corner $state timed paths through the slices: $through found"
if {$verdict eq "FAIL"} {
  exit 1
}
