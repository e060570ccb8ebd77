# Order partition synthesis
export DESIGN_NAME = acs_order
export PLATFORM = asap7

export VERILOG_FILES = $(ACS_RTL)
export SDC_FILE = $(ACS_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(ACS_ROOT)/flow/synth.mk
