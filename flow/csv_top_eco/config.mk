# The top with the change of release 1.2, synthesized from the patched copy
# of the sources that 'make eco-source' writes.
include $(dir $(lastword $(MAKEFILE_LIST)))../csv_top/config.mk

export VERILOG_FILES := $(patsubst $(ROOT)/rtl/%,$(ROOT)/build/eco/src/rtl/%,$(VERILOG_FILES))
export DESIGN_NICKNAME = csv_top_eco
