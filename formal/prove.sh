#!/bin/bash
set -u

rtl=$(cd "$1" && pwd)
out=$2
formal=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out/mutants"
out=$(cd "$out" && pwd)
report=$out/report.txt
failures=0

# MUTANTS
# Each mutant is a renamed copy of its module with one edit, so the original stays beside it.
for mutant in reach_start active_reset staged_reset; do
  python3 "$formal/mutate.py" "$rtl" $mutant "$out/mutants/$mutant.sv" || exit 1
done

# One SBY run, held to its expected verdict: a proof must pass and its bad input must fail.
# Two bad inputs need more steps than their proof's induction depth, so
# they run as bounded checks that must find the failure.
prove() {
  local name=$1 top=$2 multiclock=$3 engine=$4 mode=$5 depth=$6 defines=$7 expect=$8
  shift 8
  local files=("$formal/formal.v" "$@")
  local slang=""
  local file
  for file in "${files[@]:1}"; do
    slang="$slang $(basename "$file")"
  done
  {
    echo "[options]"
    echo "mode $mode"
    echo "multiclock $multiclock"
    [ -n "$depth" ] && echo "depth $depth"
    echo "timeout 1200"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_verilog -formal formal.v"
    echo "read_slang $defines --top $top$slang"
    echo "prep -top $top"
    echo
    echo "[files]"
    printf '%s\n' "${files[@]}"
  } > "$out/$name.sby"

  local start=$SECONDS
  sby -f "$out/$name.sby" > "$out/$name.log" 2>&1
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict=ERROR
  local line
  line=$(printf '%-26s %-8s expected %-5s %5d s' "$name" "$verdict" "$expect" $((SECONDS - start)))
  if [ "$verdict" = "$expect" ]; then
    echo "$line" | tee -a "$report"
  else
    echo "$line  WRONG" | tee -a "$report"
    failures=$((failures + 1))
  fi
}

cells=$formal/cells.sv
m=$out/mutants

# LARGE_MIN[5] STUCK AT 0 IN REACH_START
# The former and the sector's output register, then the crossbar and checkers, which read a centre only with its valid bit.
former=("$rtl/csv_pkg.sv" "$rtl/csv_cluster_former.sv" "$m/reach_start.sv" "$rtl/csv_accumulator.sv" "$formal/former_pair.sv")
prove reach_start_former former_pair off "smtbmc yices" prove 8 "" PASS "${former[@]}"
prove reach_start_former_bad former_pair off "smtbmc yices" prove 8 "-D BAD_INPUT" FAIL "${former[@]}"
checkers=("$cells" "$rtl/csv_pkg.sv" "$rtl/csv_clock_gate.sv" "$rtl/csv_crossbar.sv" "$rtl/csv_checker.sv"
  "$formal/checker_pair.sv")
prove reach_start_checkers checker_pair on "smtbmc yices" prove 3 "" PASS "${checkers[@]}"
prove reach_start_checkers_bad checker_pair on "smtbmc yices" bmc 12 "-D BAD_INPUT" FAIL "${checkers[@]}"

# U_MASK.ACTIVE_LOWER NEVER RESET
# The mask alone: its outputs agree at all times, and the rest of the partition is the same on both sides.
mask=("$cells" "$rtl/csv_pkg.sv" "$rtl/csv_clock_gate.sv" "$rtl/csv_mask.sv" "$formal/armed.sv")
prove active_reset_mask mask_pair on "smtbmc yices" prove 4 "" PASS "${mask[@]}" "$m/active_reset.sv" "$formal/mask_pair.sv"
prove active_reset_mask_bad mask_pair on "smtbmc yices" bmc 8 "-D BAD_INPUT" FAIL "${mask[@]}" "$m/staged_reset.sv" \
  "$formal/mask_pair.sv"

if [ $failures -ne 0 ]; then
  echo "$failures runs ended other than expected" | tee -a "$report"
  exit 1
fi
echo "every proof passed and every bad input failed" | tee -a "$report"
