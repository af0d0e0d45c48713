# Tool names and command lines, included by the Makefile

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

SYNTH_RUN  = $(SYNTHESIS) tools/synth.tcl
LAYOUT_RUN = $(LAYOUT) -no_splash -exit
SIM_RUN    = $(SIMULATOR) sim
EQUIV_RUN  = tools/equiv.sh

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) -version; $(EQUIVALENCE) --version; $(SIMULATOR) --version

# the testbench on the RTL in four states
# $(call SIM_BENCH,file list,top module) followed by plusargs
SIM_BENCH = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(NUM_THREADS)

# netlist simulation in four states without timing
# $(call SIM_NETLIST,file list,top modules,defines) followed by plusargs
SIM_NETLIST = $(SIMULATOR) sim -f $(1) $(addprefix --top ,$(2)) $(addprefix +define+,$(3)) -nospecify --threads $(NUM_THREADS)
