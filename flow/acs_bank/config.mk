# Context bank synthesis
export DESIGN_NAME = acs_bank
export PLATFORM = asap7

export VERILOG_FILES = $(ACS_RTL)
export SDC_FILE = $(ACS_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

include $(ACS_ROOT)/flow/synth.mk
