# Yarrow-VMU top: clocks, in ps

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# lite_clk
if {$lite_clk_divided} {
  # The divider gate passes one high phase of clk in two, so lite_clk is a
  # 500 ps pulse every 2000 ps that rises with clk (edges 1, 2 and 5 of clk).
  create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_root.u_lite_gate.u_icg/GCLK]
  set_clock_uncertainty -setup 60 [get_clocks lite_clk]
  set_clock_uncertainty -hold 8 [get_clocks lite_clk]
}
