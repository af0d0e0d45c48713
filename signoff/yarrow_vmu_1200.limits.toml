# Yarrow-VMU top level, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
# Planned size from trial synthesis: 48,000 cells, most of them in the
# crossbar's lane queues and return buffers; the setting is twice that.
cells = 96000

# The static drop at peak is shared with the slice (0.4%), 2.4% in all
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW at 1.0 GHz, scaled with the clock
[power.macro_mw]
fakeregfile_128x64 = 3.6

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "lite_clk"
modes = ["func", "vx_off"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["func", "vx_off"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lane*"
modes = ["func", "vx_off"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func", "vx_off"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lite_phase"
modes = ["func", "vx_off"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func", "vx_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "csr_*"
modes = ["func", "vx_off"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_stream_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_mt_loads_per_100_cycles"
min = 300

[[goal]]
figure = "bench_vector_load_latency_cycles"
max = 8

[[goal]]
figure = "bench_mt_load_latency_cycles"
max = 10

# Outline at RTL freeze, from the slice outline at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 92500
