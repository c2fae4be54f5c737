#!/usr/bin/env bash
set -euo pipefail

variant=${1:-good}
seed=${2:-1}
database=${DATABASE:-final.odb}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/xprop/$variant
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"
cd "$root"

# Messages go to stderr, because the netlist function answers on stdout.
fail() {
  echo "XPROP FAIL $*" >&2
  exit 1
}

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [[ -f $file ]] || fail "$file is missing"
done

# SRAM MODEL
# Icarus cannot index mem in the read messages above its declaration, so a
# run-time copy declares it first.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\(  reg  csb0_reg;\)/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
    "$sram" > "$work/sram_model.v"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/sram_model.v") -eq 1 ]] || fail "the mem declaration of $sram was not moved"

# NETLISTS
# The flow's final.v is taken when it is at least as new as its database,
# otherwise the netlist is written from the database.
netlist_of() {
  local name=$1
  local build=$root/build/$name
  local written=$work/$name.v
  if [[ $database == final.odb && -f $build/final.v && ! $build/final.v -ot $build/$database ]]; then
    echo "$build/final.v"
    return
  fi
  [[ -f $build/$database ]] || fail "no netlist of $name: neither build/$name/final.v nor build/$name/$database exists"
  printf 'read_db %s\nwrite_verilog %s\n' "$build/$database" "$written" > "$work/write_$name.tcl"
  openroad -no_init -exit "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1 ||
    fail "writing the netlist of $name from $database failed, see $work/write_$name.log"
  echo "$written"
}

# Instances that have the name of a net are renamed in a copy, which is
# simulated all the same, and the run fails at the end.
illegal_names=()
legal_copy() {
  local name=$1
  local source=$2
  local copy=$work/legal_$name.v
  local status=0
  python3 scripts/check_scan.py --rename "$source" "$copy" >&2 || status=$?
  case $status in
    0) ;;
    2) illegal_names+=("$source") ;;
    *) fail "$source cannot be read" ;;
  esac
}

# DESIGN
# good and bad run the RTL, netlist runs the final netlists of the top and the
# partition in function mode. The bad variant drops the reset of the slave's
# pending flag, which must show as unknown readies after the resets.
defines=()
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/csv_top.json"))["files"]))')
case $variant in
  good) ;;
  bad)
    mutant=$work/csv_axi_slave.sv
    sed -e '/^      pending      <= 1.b0;$/d' rtl/csv_axi_slave.sv > "$mutant"
    cmp -s "$mutant" rtl/csv_axi_slave.sv && fail "the bad variant left rtl/csv_axi_slave.sv unchanged"
    design=("${design[@]/rtl\/csv_axi_slave.sv/$mutant}")
    ;;
  netlist)
    source=$(netlist_of csv_top)
    legal_copy csv_top "$source"
    source=$(netlist_of csv_sector)
    legal_copy csv_sector "$source"
    design=("$work/legal_csv_top.v" "$work/legal_csv_sector.v")
    defines=(-DNETLIST)
    ;;
  *) fail "unknown variant $variant" ;;
esac

# SIMULATION
image=$work/sim.vvp
log=$work/sim.log
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" -s csv_xprop_tb -o "$image" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" \
  "${design[@]}" tb/xprop/csv_xprop_tb.sv || fail "the $variant design does not compile"
status=0
timeout 600 vvp -n "$image" +seed="$seed" > "$log" 2>&1 || status=$?
cat "$log"
if ! [[ $status -eq 0 ]] || ! grep -q '^XPROP PASS' "$log" || grep -q '^XPROP FAIL' "$log"; then
  fail "$variant run, exit status $status, log $log"
fi
if [[ ${#illegal_names[@]} -gt 0 ]]; then
  fail "the run passed on renamed copies, but instances have the names of nets in ${illegal_names[*]}"
fi
