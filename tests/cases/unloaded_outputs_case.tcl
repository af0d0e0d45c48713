# Unloaded-output check on tests/cases/unloaded_buffer.v

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {INVBUF SIMPLE} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_2*.lib.gz]
}
read_verilog tests/cases/unloaded_buffer.v
link_design unloaded_buffer

source flow/unloaded_outputs.tcl
check_unloaded_outputs $unloaded_outputs_allowed
