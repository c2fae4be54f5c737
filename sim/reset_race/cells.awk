# Cell delays only: Icarus cannot annotate the zero interconnect delays and
# rejects the empty top cell and the typical-only header values
/^ \(CELL$/ { held = $0; next }
held != "" {
  if ($0 ~ /CELLTYPE "csv_regs"/) {
    skip = 1
  } else {
    print held
  }
  held = ""
}
skip { if ($0 ~ /^ \)$/) skip = 0; next }
/INTERCONNECT|VOLTAGE|PROCESS|TEMPERATURE/ { next }
{ print }
