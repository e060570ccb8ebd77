# Top synthesis, with the banks and the order partition left as black boxes
export DESIGN_NAME = acs
export PLATFORM = asap7

export VERILOG_FILES = $(ACS_RTL)
export SDC_FILE = $(ACS_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = acs_bank acs_order

# The partitions' memory wrappers are among the sources, so the memories must
# be known cells even though nothing at the top instantiates them.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

include $(ACS_ROOT)/flow/synth.mk
