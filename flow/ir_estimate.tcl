# Static drop estimate of the placed slice, fed at its M6 supply pins

source flow/common.tcl

read_db $build_dir/3_place.odb
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# Without a workload the inputs toggle at 0.2 of the clock, and there is no
# clock tree yet, so this is an estimate and not the sign-off figure.
set_power_activity -input -activity 0.2
report_power

foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -fed_at_ports
}
