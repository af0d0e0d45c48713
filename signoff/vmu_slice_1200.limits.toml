# Yarrow-VMU slice partition, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

# The static drop at peak is shared with the top (2.0%), 2.4% in all
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 4 mW at 1.0 GHz, scaled with the clock
[power.macro_mw]
fakeram_256x64 = 4.8

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 15350
