ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = csv_top
export DESIGN_NICKNAME = csv_top
export PLATFORM = sky130hd

# SOURCES
# The partition is hardened on its own and is a black box here. Its units are
# read all the same, because the front end resolves every module name.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(ROOT)/rtl/, \
  csv_pkg.sv \
  csv_clock_gate.sv \
  csv_sync.sv \
  csv_reset_sync.sv \
  csv_sram_512x32.sv \
  csv_sector_input.sv \
  csv_mask.sv \
  csv_cluster_former.sv \
  csv_accumulator.sv \
  csv_sector.sv \
  csv_stub_input.sv \
  csv_map.sv \
  csv_crossbar.sv \
  csv_checker.sv \
  csv_output.sv \
  csv_axi_slave.sv \
  csv_regs.sv \
  csv_top.sv)
export SDC_FILE = $(ROOT)/constraints/csv_top.func.sdc
export SYNTH_BLACKBOXES = csv_sector

# The map macro's view without its 0.04 ns input slew limit, made by flow/sram_views.sh.
export ADDITIONAL_LIBS = $(ROOT)/build/csv_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# SYNTHESIS
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
# Flat synthesis gives 5% fewer cells than kept hierarchy at equal slack after placement.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/synth_hook.tcl

# Enable flops have no place in a design that gates its clocks, and their scan
# twins cost twice the setup of a plain scan flop.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
