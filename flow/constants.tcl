# Inputs held constant in the stages from the clock tree on

# The flow SDC leaves test_mode free so that placement repairs the shift
# paths too. It is constant in every sign-off mode, so its own paths to
# the outputs are none, and repair would only spend buffers on them. We
# hold it at 0, which keeps every clock gate's registers timed.
foreach {port value} $flow_constants {
  set_case_analysis $value [get_ports $port]
}
