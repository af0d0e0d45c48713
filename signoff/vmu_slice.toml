# Yarrow-VMU slice partition
include = "signoff/vmu_slice.limits.toml"
design = "designs/vmu_slice.json"

# The flow from the RTL is judged. Its netlist and DEF have the same
# bytes as those of Release 1.2 (which took the slice of Release 1.1).
[vars]
layout = "build"

[files]
synth = "$layout/vmu_slice/synth.v"
def = "$layout/vmu_slice/final.def"
gds = "$layout/vmu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_slice_shift.sdc"]

# boundary budgets
# Each side of the registered boundary gets half the period, in every mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# The bench is the top's, whose DMA engine holds the staging SRAMs.
[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL leaves the scan ports unconnected inside the slice"
