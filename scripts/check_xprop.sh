#!/usr/bin/env bash
set -euo pipefail

variant=${1:-good}
seed=${2:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/xprop/$variant
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"
cd "$root"

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  if [[ ! -f $file ]]; then
    echo "XPROP FAIL $file is missing"
    exit 1
  fi
done

# SRAM MODEL
# Icarus cannot index mem in the read messages above its declaration, so a
# run-time copy declares it first.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\(  reg  csb0_reg;\)/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
    "$sram" > "$work/sram_model.v"
if [[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/sram_model.v") -ne 1 ]]; then
  echo "XPROP FAIL the mem declaration of $sram was not moved"
  exit 1
fi

# RTL
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/csv_top.json"))["files"]))')

# The bad variant drops the asynchronous reset of the slave's pending flag,
# which must show as unknown readies after the resets.
if [[ $variant == bad ]]; then
  mutant=$work/csv_axi_slave.sv
  sed -e '/^      pending      <= 1.b0;$/d' rtl/csv_axi_slave.sv > "$mutant"
  if cmp -s "$mutant" rtl/csv_axi_slave.sv; then
    echo "XPROP FAIL the bad variant left rtl/csv_axi_slave.sv unchanged"
    exit 1
  fi
  rtl=("${rtl[@]/rtl\/csv_axi_slave.sv/$mutant}")
elif [[ $variant != good ]]; then
  echo "XPROP FAIL unknown variant $variant"
  exit 1
fi

# SIMULATION
image=$work/sim.vvp
log=$work/sim.log
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s csv_xprop_tb -o "$image" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" \
  "${rtl[@]}" tb/xprop/csv_xprop_tb.sv
status=0
timeout 600 vvp -n "$image" +seed="$seed" > "$log" 2>&1 || status=$?
cat "$log"
if [[ $status -eq 0 ]] && grep -q '^XPROP PASS' "$log" && ! grep -q '^XPROP FAIL' "$log"; then
  exit 0
fi
echo "XPROP FAIL $variant run, exit status $status, log $log"
exit 1
