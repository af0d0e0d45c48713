# Yarrow-VMU top, 1.2 GHz grade: asynchronous ports

# regulator handshake
# vx_pwr_ack comes from the package regulator with no clock, into the two-flop
# synchronizer in the sequencer. We bound its wire to one cycle and drop hold,
# because the synchronizer takes the edge in any cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports vx_pwr_ack]
set_false_path -hold -from [get_ports vx_pwr_ack]

# vx_pwr_req leaves a register to the regulator, which samples it with no
# clock of ours, so it gets the same one-cycle bound and no hold check.
set_max_delay 833 -ignore_clock_latency -to [get_ports vx_pwr_req]
set_false_path -hold -to [get_ports vx_pwr_req]

# resets
# por_n, rst_n and csr_rst_n enter the first stage of their synchronizers as
# data, and por_n also clears both stages of u_por_rail_sync at once. A fall
# or rise is taken at whichever edge sees it, so each pin is bounded like
# vx_pwr_ack. In test mode the synchronizers are bypassed and the bound
# covers the reset pins behind them.
set_max_delay 833 -ignore_clock_latency -from [get_ports {por_n rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {por_n rst_n csr_rst_n}]
