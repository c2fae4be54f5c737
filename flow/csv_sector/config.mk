ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = csv_sector
export DESIGN_NICKNAME = csv_sector
export PLATFORM = sky130hd

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(ROOT)/rtl/, \
  csv_pkg.sv \
  csv_clock_gate.sv \
  csv_sector_input.sv \
  csv_mask.sv \
  csv_cluster_former.sv \
  csv_accumulator.sv \
  csv_sector.sv)
export SDC_FILE = $(ROOT)/constraints/csv_sector.func.sdc

# SYNTHESIS
# The area script with no adder map and no ABC pass inside synth maps the
# cluster logic to faster gates at the slow corner than the default delay script.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
# Kept hierarchy leaves about 0.3 ns more setup slack after placement than flat
# synthesis, for about the same cell count.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/synth_hook.tcl

# Enable flops have no place in a design that gates its clocks, and their scan
# twins cost twice the setup of a plain scan flop.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
