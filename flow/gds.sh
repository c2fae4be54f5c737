#!/usr/bin/env bash
set -euo pipefail

level=$1
shift
build=build/$level
platform=$FLOW_HOME/platforms/sky130hd
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# TECHNOLOGY
# KLayout resolves the LEF paths from the DEF's folder, so the run-time
# technology file is written there with the LEFs that the layout was made with.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sky130hd.lyt" --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" "$@" \
  --reference-dir "$build"
# KLayout would also read every LEF in the DEF's folder: the partition's own
# abstract, written beside final.def by a stage that make runs at the same
# time, was once read half-written. The tech file names every LEF needed.
sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' "$build/klayout.lyt"
grep -q '<read-lef-with-def>false</read-lef-with-def>' "$build/klayout.lyt"

# MERGE
# Extra GDS files (the partition and the map macros) follow the LEFs on the command line.
gds=("$cells")
for lef in "$@"; do
  case $lef in
    *sky130_sram_2kbyte_1rw1r_32x512_8.lef) gds+=("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds") ;;
    *csv_sector.lef) gds+=("build/csv_sector/final.gds") ;;
  esac
done
klayout -zz -rd design_name="$level" -rd in_def="$build/final.def" -rd in_files="${gds[*]}" \
  -rd seal_file="" -rd out_file="$build/final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
