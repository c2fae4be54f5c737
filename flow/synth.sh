#!/usr/bin/env bash
set -euo pipefail

level=$1
root=$(pwd)
work=$root/build/$level/orfs
results=$work/results/sky130hd/$level/base
orfs=(make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$work" NUM_CORES=8)

# The outer make's flags must not reach the ORFS make.
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "${orfs[@]}" clean_synth
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "${orfs[@]}" "$results/1_2_yosys.v"

mkdir -p "build/$level/reports"
cp "$results/1_2_yosys.v" "build/$level/synth.v"
cp "$work/reports/sky130hd/$level/base/synth_stat.txt" "build/$level/reports/synth_stat.txt"
