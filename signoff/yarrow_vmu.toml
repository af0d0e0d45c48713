# Yarrow-VMU top level
include = "signoff/yarrow_vmu.limits.toml"
design = "designs/yarrow_vmu.json"

[files]
synth = "build/yarrow_vmu/synth.v"
def = "build/yarrow_vmu/final.def"
gds = "build/yarrow_vmu/final.gds"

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
lef = "build/vmu_slice/vmu_slice.lef"
gds = "build/vmu_slice/final.gds"
lib = { slow = "build/vmu_slice/vmu_slice_ss.lib", typical = "build/vmu_slice/vmu_slice_tt.lib", fast = "build/vmu_slice/vmu_slice_ff.lib" }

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
scheme = "other"
from = ["por_n", "rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in scan the resets reach the registers directly and the tester holds them inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["por_n", "rst_n", "csr_rst_n"]
modes = ["func", "vx_off"]
reason = "each reset is asserted asynchronously and released through a two-stage vmu_reset_sync on the clock it resets"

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
# VSS over the slices, each bump on the nearest M9 strap of its net. The
# source lines are written by 'make bump-sources' (scripts/bump_sources.py).
[power]
sources.VDD_AO = [["M9", 68.668, 142.290], ["M9", 168.670, 42.290], ["M9", 168.670, 142.290], ["M9", 168.670, 242.290],
                  ["M9", 268.672, 142.290]]
sources.VDD_VX = [["M9", 4.600, 92.290], ["M9", 4.600, 192.290], ["M9", 54.601, 42.290], ["M9", 54.601, 242.290],
                  ["M9", 104.602, 92.290], ["M9", 104.602, 192.290], ["M9", 204.604, 92.290], ["M9", 204.604, 192.290],
                  ["M9", 254.605, 42.290], ["M9", 254.605, 242.290], ["M9", 304.606, 92.290], ["M9", 304.606, 192.290]]
sources.VSS = [["M9", 7.200, 42.290], ["M9", 7.200, 142.290], ["M9", 7.200, 242.290], ["M9", 57.201, 92.290],
               ["M9", 57.201, 192.290], ["M9", 107.202, 42.290], ["M9", 107.202, 142.290], ["M9", 107.202, 242.290],
               ["M9", 157.203, 92.290], ["M9", 157.203, 192.290], ["M9", 207.204, 42.290], ["M9", 207.204, 142.290],
               ["M9", 207.204, 242.290], ["M9", 257.205, 92.290], ["M9", 257.205, 192.290], ["M9", 307.206, 42.290],
               ["M9", 307.206, 142.290], ["M9", 307.206, 242.290]]
