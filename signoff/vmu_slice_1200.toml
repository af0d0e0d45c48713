# Yarrow-VMU slice partition, 1.2 GHz grade
include = "signoff/vmu_slice_1200.limits.toml"
design = "designs/vmu_slice.json"

# The grade's flow from the RTL is judged, in its own folder. Runs before
# routing take the same folder.
[vars]
layout = "build/grade_1200"

[files]
synth = "$layout/vmu_slice/synth.v"
def = "$layout/vmu_slice/final.def"
gds = "$layout/vmu_slice/final.gds"

# The grade is a drop-in for the 1.0 GHz grade: the same ports, pin shapes,
# pin order and outline as Release 1.2, whose final DEF make release-1-2
# leaves. The slice's flush pin came later, on a free track between
# mt_rsp_data[44] and mt_req_wdata[6], so those two names change.
[frozen]
start = "build/release_1_2/vmu_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["flush", "mt_req_wdata[6]"]
reason = "the 1.2 GHz grade keeps the outline and pins of Release 1.2, as the 1.0 GHz grade does, but for the flush pin that the slice gained after it, which sits inside the block, so that the chip's floorplan does not change"

[[mode]]
name = "func"
sdc = ["constraints/vmu_slice_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_slice_shift.sdc"]

# boundary budgets
# Each side of the registered boundary gets half the period, in every mode,
# but srst, which comes from a register of the sequencer and takes at most
# 302 ps of the top's side in the grade's flat timing.
[[timing.port]]
name = "srst"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]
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

# The workload runs at the grade's period.
[power]
workload = "test=workload +period_ns=0.833"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL leaves the scan ports unconnected inside the slice"
