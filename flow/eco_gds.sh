#!/usr/bin/env bash
set -euo pipefail

# GDS of the release 1.2 top by flow/gds.sh, which takes the level's name for
# both its folder and the top cell. It runs in a scratch root whose
# build/csv_top is the ECO's folder, so that the top cell keeps its name.
root=$(pwd)
scratch=$root/build/csv_top_eco/gds_root
rm -rf "$scratch"
mkdir -p "$scratch/build" "$scratch/flow"
ln -s "$root/build/csv_top_eco" "$scratch/build/csv_top"
ln -s "$root/build/csv_sector" "$scratch/build/csv_sector"
ln -s "$root/flow/gds.sh" "$scratch/flow/gds.sh"
lefs=()
for lef in "$@"; do
  lefs+=("$(realpath "$lef")")
done
cd "$scratch"
flow/gds.sh csv_top "${lefs[@]}"
