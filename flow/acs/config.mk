# Top synthesis, with the banks and the order partition left as black boxes
export DESIGN_NAME = acs
export PLATFORM = asap7

export VERILOG_FILES = $(ACS_RTL)
export SDC_FILE = $(ACS_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = acs_bank acs_order

include $(ACS_ROOT)/flow/synth.mk
