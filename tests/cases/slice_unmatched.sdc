# The slice's flow constraints with a false path from a port that the
# slice does not have and an output left without a delay.
source [file dirname [info script]]/../../constraints/vmu_slice.sdc
set_false_path -from [get_ports lane9_req_valid]
unset_output_delay -clock [get_clocks clk] [get_ports idle]
