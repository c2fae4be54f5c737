#!/usr/bin/env bash
set -euo pipefail

level=${1:?level csv_sector or csv_top}
variant=${2:-good}
database=${DATABASE:-final.odb}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan/$level-$variant
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"
cd "$root"

# Messages go to stderr, because the netlist and list functions answer on stdout.
fail() {
  echo "SCAN FAIL $*" >&2
  exit 1
}

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [[ -f $file ]] || fail "$file is missing"
done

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

chains_of() {
  local name=$1
  [[ -f build/$name/scan_chains.txt ]] || fail "build/$name/scan_chains.txt is missing"
  echo "build/$name/scan_chains.txt"
}

source=$(netlist_of "$level")
legal_copy "$level" "$source"
netlist=$work/legal_$level.v
chains=$(chains_of "$level")
sources=("$netlist")
extra=()
if [[ $level == csv_top ]]; then
  source=$(netlist_of csv_sector)
  legal_copy csv_sector "$source"
  sector_netlist=$work/legal_csv_sector.v
  sector_chains=$(chains_of csv_sector)
  sources+=("$sector_netlist")
  extra=(--sector-netlist "$sector_netlist" --sector-chains "$sector_chains")
fi

# The bad variant swaps positions 10 and 12 of the first chain in a copy of its list.
if [[ $variant == bad ]]; then
  awk '{ line[NR] = $0 } END { swap = line[12]; line[12] = line[14]; line[14] = swap; for (i = 1; i <= NR; i++) print line[i] }' \
    "$chains" > "$work/scan_chains.txt"
  [[ "$(sed -n 14p "$work/scan_chains.txt")" == "$(sed -n 12p "$chains")" && "$(sed -n 12p "$work/scan_chains.txt")" != "$(sed -n 12p "$chains")" ]] ||
    fail "the bad chain list was not made"
  chains=$work/scan_chains.txt
# The sync variant moves the second stage of the first synchronizer in the
# list one place later in a copy.
elif [[ $variant == sync ]]; then
  awk '!done && /\.stage\[1\]\$/ { held = $0; done = 1; next } held != "" { print; print held; held = ""; next } { print }' \
    "$chains" > "$work/scan_chains.txt"
  ! cmp -s "$chains" "$work/scan_chains.txt" || fail "the sync chain list was not made"
  chains=$work/scan_chains.txt
elif [[ $variant != good ]]; then
  fail "unknown variant $variant"
fi

# SRAM MODEL
# Icarus cannot index mem in the read messages above its declaration, so a
# run-time copy declares it first.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\(  reg  csb0_reg;\)/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
    "$sram" > "$work/sram_model.v"
[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/sram_model.v") -eq 1 ]] || fail "the mem declaration of $sram was not moved"

# BENCH
python3 scripts/check_scan.py --netlist "$netlist" --chains "$chains" "${extra[@]}" --out "$work/scan_chains.svh" ||
  fail "the chain list of $level does not match its netlist"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s csv_scan_tb -I "$work" -o "$work/sim.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "${sources[@]}" tb/scan/csv_scan_tb.sv ||
  fail "the netlist of $level does not compile"
status=0
timeout 1200 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
if ! [[ $status -eq 0 ]] || ! grep -q '^SCAN PASS' "$work/sim.log" || grep -q '^SCAN FAIL' "$work/sim.log"; then
  fail "$level $variant run, exit status $status, log $work/sim.log"
fi
if [[ ${#illegal_names[@]} -gt 0 ]]; then
  fail "the shift and capture passed on renamed copies, but instances have the names of nets in ${illegal_names[*]}"
fi
