# Synthesis of one level, run by gatesyn with the settings that make exports

set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set sdc_file $env(SYNTH_SDC)
set lib_dir  $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir  $env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $env(NUM_THREADS)

# libraries: standard cells at SS first, since the first file sets the time unit
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(SYNTH_MACROS) {
  read_lef $lef_dir/$macro.lef
}

# cells kept out
# Scan flops are put in by the scan stage, which swaps each DFFHQN for its
# SDFH twin, so flops without a twin are barred. DFFASRHQNx1 stays usable for
# the asynchronous resets of the reset synchronizers and the rail request,
# which are not in any chain.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*} $env(SYNTH_BARRED)]

# Vt mix
# Every Vt is offered. The leakage price keeps SLVT to the late paths, and
# the share is reported at the end against the 32% ceiling.
set_layout_estimate -figures {leak_price 0.3}

# sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module $env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top -include $env(RTL_DIR) {*}$env(RTL_FILES)

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated cells stay as written
set kept [get_cells -quiet -filter "ref_name =~ AND2x2_ASAP7_75t_* || ref_name =~ OR2x2_ASAP7_75t_* || ref_name =~ ICG*" *]
set_dont_touch $kept
puts "synth: $top keeps [llength $kept] instantiated clamp, reset bypass and clock gate cells"

synthesize -effort medium -goal $env(SYNTH_GOAL) -stages $out_dir/synth_stages
report_results
report_cell_usage > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v

# Vt share
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "synth: %s has %d standard cells, %d SLVT (%.1f%%)" $top $total $slvt $share]
