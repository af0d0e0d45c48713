# Slice abstract: LEF and one corner's timing view from the placed database

source flow/common.tcl

read_db $build_dir/3_place.odb

# One corner per session, since a session with several corners gives each
# view the slow clock-to-output. The SDC has no set_driving_cell, which
# write_timing_model would count into every arc.
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
