export DESIGN_NAME = message_slice
export DESIGN_NICKNAME = message_slice
export PLATFORM = asap7

export VERILOG_FILES = $(SLICE_VERILOG_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/message_slice/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/common/synth_memories.tcl

# synthesis maps for the slow corner with the three flavours; LVT comes first, so flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1120

# the stock adder map (FAx1, HAxp5) gives slow carry chains at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
