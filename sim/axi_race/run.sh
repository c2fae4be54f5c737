#!/usr/bin/env bash
# Usage: sim/axi_race/run.sh [CSV_AXI_SLAVE_FILE]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=sim/axi_race
build=build/axi_race
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
liberty=$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
models=$cells/verilog

# Abc hangs under a long TMPDIR
export TMPDIR=/tmp

mkdir -p "$build/rtl"
cp rtl/csv_clock_gate.sv "$build/rtl/"

# Errexit does not reach into a function called under ||, so each step checks itself.
fail() {
  echo "FAIL $1"
  return 1
}

# Version: label, csv_axi_slave source
run_version() {
  local label=$1 source=$2
  local out=$build/$label
  rm -rf "$out"
  mkdir -p "$out"
  cp "$source" "$out/csv_axi_slave.sv" || fail "$label: no $source" || return 1

  # Synthesis
  RTL_DIR=$build/rtl SLAVE_FILE=$out/csv_axi_slave.sv LIBERTY=$liberty NETLIST=$out/csv_axi_slave.v \
    STAT=$out/stat.txt yosys -q -l "$out/synth.log" -c $here/synth.tcl || fail "$label: yosys" || return 1

  # Delays at ss_100C_1v60
  LIBERTY=$liberty NETLIST=$out/csv_axi_slave.v SDF=$out/csv_axi_slave.sdf \
    sta -no_init -exit $here/sdf.tcl > "$out/sdf.log" 2>&1 || fail "$label: sta" || return 1
  if grep -q "^Error" "$out/sdf.log"; then
    fail "$label: sta, see $out/sdf.log" || return 1
  fi
  awk -f $here/cells.awk "$out/csv_axi_slave.sdf" > "$out/cells.sdf" || fail "$label: awk" || return 1
  if ! grep -q "IOPATH RESET_B Q () (0\.[0-9]*[1-9]" "$out/cells.sdf"; then
    fail "$label: no RESET_B->Q delay in the SDF" || return 1
  fi
  if ! grep -q "IOPATH CLK Q (0\.[0-9]*[1-9]" "$out/cells.sdf"; then
    fail "$label: no CLK->Q delay in the SDF" || return 1
  fi
  local gates zeroed
  gates=$(grep -c "sky130_fd_sc_hd__sdlclkp_1 u_gate_" "$out/csv_axi_slave.v" || true)
  zeroed=$(grep -c "IOPATH CLK GCLK (0\.0000:0\.0000:0\.0000) (0\.0000:0\.0000:0\.0000)" "$out/cells.sdf" || true)
  if [[ $gates -eq 0 || $zeroed -ne $gates ]] || [[ $(grep -c "IOPATH CLK GCLK" "$out/cells.sdf") -ne $gates ]]; then
    fail "$label: $zeroed of $gates clock gates without CLK->GCLK delay" || return 1
  fi

  # Timing models: FUNCTIONAL unset
  iverilog -g2012 -gspecify -DUNIT_DELAY= -s axi_race_tb -o "$out/sim.vvp" \
    "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$out/csv_axi_slave.v" $here/axi_race_tb.sv \
    > "$out/iverilog.log" 2>&1 || fail "$label: iverilog, see $out/iverilog.log" || return 1

  local status=0
  python3 $here/scan.py --vvp "$out/sim.vvp" --sdf "$out/cells.sdf" --netlist "$out/csv_axi_slave.v" \
    --label "$label" --out "$out" --workers 3 || status=$?
  return $status
}

start=$SECONDS
mkdir -p "$build/sources"
if [[ $# -ge 1 ]]; then
  cp "$1" "$build/sources/given.sv"
  status=0
  run_version given "$build/sources/given.sv" || status=$?
  echo "axi race: exit $status (2 is BAD), $((SECONDS - start)) s"
  exit $status
fi

# Without a file: the design's slave, and as bad inputs the earlier one whose
# transfer left one aclk cycle after its handshake, and one that waited on its
# own decode of the handshakes in place of the held flags
cp rtl/csv_axi_slave.sv "$build/sources/current.sv"
cp tests/cases/csv_axi_slave_flag_race.sv "$build/sources/previous.sv"
cp tests/cases/csv_axi_slave_handshake_age.sv "$build/sources/handshake_age.sv"

current=0
run_version current "$build/sources/current.sv" || current=$?
previous=0
run_version previous "$build/sources/previous.sv" || previous=$?
handshake_age=0
run_version handshake_age "$build/sources/handshake_age.sv" || handshake_age=$?

echo "axi race: current exit $current, previous exit $previous, handshake_age exit $handshake_age (2 is BAD), $((SECONDS - start)) s"
# No BAD outcome on a bad input means the test has lost its reach.
if [[ $current -ne 0 ]]; then
  echo "FAIL current version"
  exit 1
fi
if [[ $previous -ne 2 ]]; then
  echo "FAIL previous version shows no BAD outcome"
  exit 1
fi
if [[ $handshake_age -ne 2 ]]; then
  echo "FAIL handshake_age version shows no BAD outcome"
  exit 1
fi
echo "PASS"
