# Changed paths of the register port, one corner a session

source flow/common.tcl

set layout_dir $env(PATHS_DIR)
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef

# from each address bus to the flops of its response channel
set groups {
  {csr_awaddr B {u_csr.bresp*}}
  {csr_araddr R {u_csr.rresp* u_csr.rdata*}}
  {csr_araddr R[1:0] {u_csr.rdata\\[0\\]* u_csr.rdata\\[1\\]*}}
}
foreach group $groups {
  lassign $group bus channel patterns
  set registers [get_cells $patterns]
  if {[llength $registers] == 0} {
    puts "paths: FAIL no registers match $patterns"
    error "paths: no registers"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports $bus*] -to $registers -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "paths: FAIL no $check path from $bus to the $channel registers"
      error "paths: no paths"
    }
    set path [lindex $paths 0]
    report_checks -from [get_ports $bus*] -to $registers -path_delay $delay -format full_clock_expanded
    puts [format "paths: %s %s %s to %s %s slack %.1f ps at %s" $env(PATHS_NAME) $corner $bus $channel $check \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}
