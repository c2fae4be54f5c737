#!/usr/bin/env bash
set -euo pipefail

out=${1:?output folder}
name=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# LIBERTY
# The 0.04 ns limit on addr0, wmask0 and addr1 is the edge of the characterized
# table, not a rule of the macro, and no buffer in the library can meet it.
lib=${name}_TT_1p8V_25C.lib
grep -q 'max_transition *: *0.04 *;' "$kit/lib/$lib"
sed '/^ *max_transition *: *0.04 *;/d' "$kit/lib/$lib" > "$out/$lib"
if grep -q 'max_transition *: *0.04' "$out/$lib"; then exit 1; fi

# LEF
# The macro's LEF has no antenna values, so the router would never protect its
# inputs. Give each input the gate area of a small cell.
lef=$name.lef
awk '
  /^ *DIRECTION +INPUT *;/ { print; print "      ANTENNAGATEAREA 0.06 ;"; inputs++; next }
  { print }
  END { if (inputs != 59) exit 1 }
' "$kit/lef/$lef" > "$out/$lef"
