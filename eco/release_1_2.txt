# Release 1.2 on the Release 1.1 top: metal and via layers only
#
# A write to a read-only register answers SLVERR, and ID reads revision 2.
#
# spare MASTER near INSTANCE PIN=NET ...
#   takes an unused spare of MASTER from the group nearest INSTANCE, the
#   register port's groups (csr) first. Each PIN=NET cuts that pin from
#   the group's tie net, or for an output from nothing, and joins it to NET.
#   A net that does not exist yet is made. Inputs not named stay tied.
# move INSTANCE/PIN NET
#   moves an existing input pin to NET.
# unloaded INSTANCE/PIN REASON
#   an output that the change leaves without a load; the cell stays.
#
# Nets of the Release 1.1 netlist that the change reads (csr_awaddr and
# csr_araddr reach them through their input buffers):
#   net793    csr_awaddr[5]
#   _024336_  !csr_awaddr[2]
#   _024342_  csr_awaddr[7:6], [4], [1:0] all 0
#   _024344_  csr_awaddr is 0x10 or 0x18
#   _024394_  csr_araddr is not 0 (not ID)
#   _024395_  read data bit 0 inverted, before the flop's enable
#   _024405_  read data bit 1 inverted, before the flop's enable

# write answer
# bresp[1] takes its next value from _060864_ (AO33), whose A2 held
# "address not in the map". It now gets "address not writable": SLVERR
# unless the address is PWR_CTRL (0x04), IRQ_STATUS (0x0C), IRQ_ENABLE
# (0x10) or PERF_CTRL (0x18), that is unless [7:5] and [1:0] are 0 and
# bit 4 differs from bit 2.
spare NOR2x1_ASAP7_75t_R near _060864_ A=net793 B=_024336_ Y=eco_write_0x04_0x0c
spare AOI21x1_ASAP7_75t_R near _060864_ A1=_024342_ A2=eco_write_0x04_0x0c B=_024344_ Y=eco_write_refused
move _060864_/A2 eco_write_refused
unloaded _060863_/Y "the inverted map decode that fed the write answer, which now comes from spare cells"

# ID revision 2
# Read data bits 0 and 1 reach the R data flops through _060913_ (A1) and
# _060923_ (B2). Bit 0 is cleared and bit 1 set when the address is ID.
spare AO22x1_ASAP7_75t_R near _060913_ A1=_024396_ A2=_024394_ Y=eco_read_bit0
move _060913_/A1 eco_read_bit0
spare NAND2x1_ASAP7_75t_R near _060923_ A=_024405_ B=_024394_ Y=eco_read_bit1
move _060923_/B2 eco_read_bit1
unloaded _060922_/Y "read data bit 1 of Release 1.1, replaced by the spare NAND2 that adds the ID revision bit"
