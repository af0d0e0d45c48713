# Yarrow-VMU top level
include = "signoff/yarrow_vmu.limits.toml"
design = "designs/yarrow_vmu.json"
# The timer audits of the top ran past 60 minutes at the default patience.
patience = 6

# The flow from the RTL is judged.
[vars]
layout = "build"

[files]
synth = "build/yarrow_vmu/synth.v"
def = "$layout/yarrow_vmu/final.def"
gds = "$layout/yarrow_vmu/final.gds"

# Every layer is laid out again from the RTL, on the outline and pins of
# Release 1.2, whose final DEF make release-1-2 leaves.
[frozen]
start = "build/release_1_2/yarrow_vmu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top keeps the outline, pins and pin order of Release 1.2, so that the chip's floorplan does not change"

# modes
[[mode]]
name = "func"
sdc = ["constraints/yarrow_vmu_func.sdc"]

[[mode]]
name = "vx_off"
sdc = ["constraints/yarrow_vmu_vx_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yarrow_vmu_shift.sdc"]

# ports beyond the specification's budgets
# Clock, resets, regulator and test ports in the functional modes, and every
# port in shift mode, where the functional ports keep their budgets.
[[timing.port]]
name = "*"
modes = ["func", "vx_off"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# macros and the hardened slice
[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

[[macro]]
name = "vmu_slice"
lef = "$layout/vmu_slice/vmu_slice.lef"
gds = "$layout/vmu_slice/final.gds"
lib = { slow = "$layout/vmu_slice/vmu_slice_ss.lib", typical = "$layout/vmu_slice/vmu_slice_tt.lib", fast = "$layout/vmu_slice/vmu_slice_ff.lib" }

# structure
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "the byte offset within a 16-byte AXI4 beat, which the DMA engine ignores (interface specification, section DMA and AXI4)"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the DMA engine counts awlen + 1 beats and does not check WLAST (interface specification, section DMA and AXI4)"

[[allow]]
what = "unread_input"
names = ["csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]",
         "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
         "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
         "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[1]", "csr_wstrb[2]",
         "csr_wstrb[3]"]
reason = "no register has a writable bit above bit 1, so the upper write data and its strobes are never read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so the low response bit is always 0"

# crossings
[[crossing]]
scheme = "reset"
from = ["por_n", "rst_n", "csr_rst_n"]
modes = ["func", "vx_off"]
reason = "each reset is taken as data into a two-stage vmu_reset_sync on the clock it resets, and por_n also clears the stages of u_por_rail_sync at once for the rail request and the clamps"

[[crossing]]
scheme = "synchroniser"
from = ["vx_pwr_ack"]
modes = ["func", "vx_off"]
reason = "the regulator's acknowledge has no clock and enters the two-flop vmu_sync2 in the sequencer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, through the slices' own chains and the top's segments"

# power feeds
# The bump map of the top's grid stage: a 50 um grid centred on the
# crossing of the spine's arms, VDD_AO and VSS over the spine, VDD_VX and
# VSS over the slices. Each bump's 16 um pad feeds the M9 straps of its net
# under it, given as five points along each. The source lines are written
# by 'make bump-sources' (scripts/bump_sources.py).
[power]
sources.VDD_AO = [["M9", 60.800, 135.890], ["M9", 60.800, 139.090], ["M9", 60.800, 142.290], ["M9", 60.800, 145.490],
                  ["M9", 60.800, 148.690], ["M9", 161.600, 35.890], ["M9", 161.600, 39.090], ["M9", 161.600, 42.290],
                  ["M9", 161.600, 45.490], ["M9", 161.600, 48.690], ["M9", 161.600, 135.890], ["M9", 161.600, 139.090],
                  ["M9", 161.600, 142.290], ["M9", 161.600, 145.490], ["M9", 161.600, 148.690], ["M9", 161.600, 235.890],
                  ["M9", 161.600, 239.090], ["M9", 161.600, 242.290], ["M9", 161.600, 245.490], ["M9", 161.600, 248.690],
                  ["M9", 262.400, 135.890], ["M9", 262.400, 139.090], ["M9", 262.400, 142.290], ["M9", 262.400, 145.490],
                  ["M9", 262.400, 148.690]]
sources.VDD_VX = [["M9", 13.200, 85.890], ["M9", 13.200, 89.090], ["M9", 13.200, 92.290], ["M9", 13.200, 95.490],
                  ["M9", 13.200, 98.690], ["M9", 4.800, 85.890], ["M9", 4.800, 89.090], ["M9", 4.800, 92.290],
                  ["M9", 4.800, 95.490], ["M9", 4.800, 98.690], ["M9", 13.200, 185.890], ["M9", 13.200, 189.090],
                  ["M9", 13.200, 192.290], ["M9", 13.200, 195.490], ["M9", 13.200, 198.690], ["M9", 4.800, 185.890],
                  ["M9", 4.800, 189.090], ["M9", 4.800, 192.290], ["M9", 4.800, 195.490], ["M9", 4.800, 198.690],
                  ["M9", 63.600, 35.890], ["M9", 63.600, 39.090], ["M9", 63.600, 42.290], ["M9", 63.600, 45.490],
                  ["M9", 63.600, 48.690], ["M9", 55.200, 35.890], ["M9", 55.200, 39.090], ["M9", 55.200, 42.290],
                  ["M9", 55.200, 45.490], ["M9", 55.200, 48.690], ["M9", 63.600, 235.890], ["M9", 63.600, 239.090],
                  ["M9", 63.600, 242.290], ["M9", 63.600, 245.490], ["M9", 63.600, 248.690], ["M9", 55.200, 235.890],
                  ["M9", 55.200, 239.090], ["M9", 55.200, 242.290], ["M9", 55.200, 245.490], ["M9", 55.200, 248.690],
                  ["M9", 114.000, 85.890], ["M9", 114.000, 89.090], ["M9", 114.000, 92.290], ["M9", 114.000, 95.490],
                  ["M9", 114.000, 98.690], ["M9", 105.600, 85.890], ["M9", 105.600, 89.090], ["M9", 105.600, 92.290],
                  ["M9", 105.600, 95.490], ["M9", 105.600, 98.690], ["M9", 114.000, 185.890], ["M9", 114.000, 189.090],
                  ["M9", 114.000, 192.290], ["M9", 114.000, 195.490], ["M9", 114.000, 198.690], ["M9", 105.600, 185.890],
                  ["M9", 105.600, 189.090], ["M9", 105.600, 192.290], ["M9", 105.600, 195.490], ["M9", 105.600, 198.690],
                  ["M9", 214.800, 85.890], ["M9", 214.800, 89.090], ["M9", 214.800, 92.290], ["M9", 214.800, 95.490],
                  ["M9", 214.800, 98.690], ["M9", 206.400, 85.890], ["M9", 206.400, 89.090], ["M9", 206.400, 92.290],
                  ["M9", 206.400, 95.490], ["M9", 206.400, 98.690], ["M9", 214.800, 185.890], ["M9", 214.800, 189.090],
                  ["M9", 214.800, 192.290], ["M9", 214.800, 195.490], ["M9", 214.800, 198.690], ["M9", 206.400, 185.890],
                  ["M9", 206.400, 189.090], ["M9", 206.400, 192.290], ["M9", 206.400, 195.490], ["M9", 206.400, 198.690],
                  ["M9", 265.200, 35.890], ["M9", 265.200, 39.090], ["M9", 265.200, 42.290], ["M9", 265.200, 45.490],
                  ["M9", 265.200, 48.690], ["M9", 256.800, 35.890], ["M9", 256.800, 39.090], ["M9", 256.800, 42.290],
                  ["M9", 256.800, 45.490], ["M9", 256.800, 48.690], ["M9", 265.200, 235.890], ["M9", 265.200, 239.090],
                  ["M9", 265.200, 242.290], ["M9", 265.200, 245.490], ["M9", 265.200, 248.690], ["M9", 256.800, 235.890],
                  ["M9", 256.800, 239.090], ["M9", 256.800, 242.290], ["M9", 256.800, 245.490], ["M9", 256.800, 248.690],
                  ["M9", 315.600, 85.890], ["M9", 315.600, 89.090], ["M9", 315.600, 92.290], ["M9", 315.600, 95.490],
                  ["M9", 315.600, 98.690], ["M9", 307.200, 85.890], ["M9", 307.200, 89.090], ["M9", 307.200, 92.290],
                  ["M9", 307.200, 95.490], ["M9", 307.200, 98.690], ["M9", 315.600, 185.890], ["M9", 315.600, 189.090],
                  ["M9", 315.600, 192.290], ["M9", 315.600, 195.490], ["M9", 315.600, 198.690], ["M9", 307.200, 185.890],
                  ["M9", 307.200, 189.090], ["M9", 307.200, 192.290], ["M9", 307.200, 195.490], ["M9", 307.200, 198.690]]
sources.VSS = [["M9", 16.000, 35.890], ["M9", 16.000, 39.090], ["M9", 16.000, 42.290], ["M9", 16.000, 45.490],
               ["M9", 16.000, 48.690], ["M9", 7.600, 35.890], ["M9", 7.600, 39.090], ["M9", 7.600, 42.290],
               ["M9", 7.600, 45.490], ["M9", 7.600, 48.690], ["M9", 16.000, 135.890], ["M9", 16.000, 139.090],
               ["M9", 16.000, 142.290], ["M9", 16.000, 145.490], ["M9", 16.000, 148.690], ["M9", 7.600, 135.890],
               ["M9", 7.600, 139.090], ["M9", 7.600, 142.290], ["M9", 7.600, 145.490], ["M9", 7.600, 148.690],
               ["M9", 16.000, 235.890], ["M9", 16.000, 239.090], ["M9", 16.000, 242.290], ["M9", 16.000, 245.490],
               ["M9", 16.000, 248.690], ["M9", 7.600, 235.890], ["M9", 7.600, 239.090], ["M9", 7.600, 242.290],
               ["M9", 7.600, 245.490], ["M9", 7.600, 248.690], ["M9", 66.400, 85.890], ["M9", 66.400, 89.090],
               ["M9", 66.400, 92.290], ["M9", 66.400, 95.490], ["M9", 66.400, 98.690], ["M9", 58.000, 85.890],
               ["M9", 58.000, 89.090], ["M9", 58.000, 92.290], ["M9", 58.000, 95.490], ["M9", 58.000, 98.690],
               ["M9", 66.400, 185.890], ["M9", 66.400, 189.090], ["M9", 66.400, 192.290], ["M9", 66.400, 195.490],
               ["M9", 66.400, 198.690], ["M9", 58.000, 185.890], ["M9", 58.000, 189.090], ["M9", 58.000, 192.290],
               ["M9", 58.000, 195.490], ["M9", 58.000, 198.690], ["M9", 116.800, 35.890], ["M9", 116.800, 39.090],
               ["M9", 116.800, 42.290], ["M9", 116.800, 45.490], ["M9", 116.800, 48.690], ["M9", 108.400, 35.890],
               ["M9", 108.400, 39.090], ["M9", 108.400, 42.290], ["M9", 108.400, 45.490], ["M9", 108.400, 48.690],
               ["M9", 116.800, 135.890], ["M9", 116.800, 139.090], ["M9", 116.800, 142.290], ["M9", 116.800, 145.490],
               ["M9", 116.800, 148.690], ["M9", 108.400, 135.890], ["M9", 108.400, 139.090], ["M9", 108.400, 142.290],
               ["M9", 108.400, 145.490], ["M9", 108.400, 148.690], ["M9", 116.800, 235.890], ["M9", 116.800, 239.090],
               ["M9", 116.800, 242.290], ["M9", 116.800, 245.490], ["M9", 116.800, 248.690], ["M9", 108.400, 235.890],
               ["M9", 108.400, 239.090], ["M9", 108.400, 242.290], ["M9", 108.400, 245.490], ["M9", 108.400, 248.690],
               ["M9", 167.200, 85.890], ["M9", 167.200, 89.090], ["M9", 167.200, 92.290], ["M9", 167.200, 95.490],
               ["M9", 167.200, 98.690], ["M9", 158.800, 85.890], ["M9", 158.800, 89.090], ["M9", 158.800, 92.290],
               ["M9", 158.800, 95.490], ["M9", 158.800, 98.690], ["M9", 167.200, 185.890], ["M9", 167.200, 189.090],
               ["M9", 167.200, 192.290], ["M9", 167.200, 195.490], ["M9", 167.200, 198.690], ["M9", 158.800, 185.890],
               ["M9", 158.800, 189.090], ["M9", 158.800, 192.290], ["M9", 158.800, 195.490], ["M9", 158.800, 198.690],
               ["M9", 217.600, 35.890], ["M9", 217.600, 39.090], ["M9", 217.600, 42.290], ["M9", 217.600, 45.490],
               ["M9", 217.600, 48.690], ["M9", 209.200, 35.890], ["M9", 209.200, 39.090], ["M9", 209.200, 42.290],
               ["M9", 209.200, 45.490], ["M9", 209.200, 48.690], ["M9", 217.600, 135.890], ["M9", 217.600, 139.090],
               ["M9", 217.600, 142.290], ["M9", 217.600, 145.490], ["M9", 217.600, 148.690], ["M9", 209.200, 135.890],
               ["M9", 209.200, 139.090], ["M9", 209.200, 142.290], ["M9", 209.200, 145.490], ["M9", 209.200, 148.690],
               ["M9", 217.600, 235.890], ["M9", 217.600, 239.090], ["M9", 217.600, 242.290], ["M9", 217.600, 245.490],
               ["M9", 217.600, 248.690], ["M9", 209.200, 235.890], ["M9", 209.200, 239.090], ["M9", 209.200, 242.290],
               ["M9", 209.200, 245.490], ["M9", 209.200, 248.690], ["M9", 268.000, 85.890], ["M9", 268.000, 89.090],
               ["M9", 268.000, 92.290], ["M9", 268.000, 95.490], ["M9", 268.000, 98.690], ["M9", 259.600, 85.890],
               ["M9", 259.600, 89.090], ["M9", 259.600, 92.290], ["M9", 259.600, 95.490], ["M9", 259.600, 98.690],
               ["M9", 268.000, 185.890], ["M9", 268.000, 189.090], ["M9", 268.000, 192.290], ["M9", 268.000, 195.490],
               ["M9", 268.000, 198.690], ["M9", 259.600, 185.890], ["M9", 259.600, 189.090], ["M9", 259.600, 192.290],
               ["M9", 259.600, 195.490], ["M9", 259.600, 198.690], ["M9", 318.400, 35.890], ["M9", 318.400, 39.090],
               ["M9", 318.400, 42.290], ["M9", 318.400, 45.490], ["M9", 318.400, 48.690], ["M9", 310.000, 35.890],
               ["M9", 310.000, 39.090], ["M9", 310.000, 42.290], ["M9", 310.000, 45.490], ["M9", 310.000, 48.690],
               ["M9", 318.400, 135.890], ["M9", 318.400, 139.090], ["M9", 318.400, 142.290], ["M9", 318.400, 145.490],
               ["M9", 318.400, 148.690], ["M9", 310.000, 135.890], ["M9", 310.000, 139.090], ["M9", 310.000, 142.290],
               ["M9", 310.000, 145.490], ["M9", 310.000, 148.690], ["M9", 318.400, 235.890], ["M9", 318.400, 239.090],
               ["M9", 318.400, 242.290], ["M9", 318.400, 245.490], ["M9", 318.400, 248.690], ["M9", 310.000, 235.890],
               ["M9", 310.000, 239.090], ["M9", 310.000, 242.290], ["M9", 310.000, 245.490], ["M9", 310.000, 248.690]]
