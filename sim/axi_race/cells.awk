# Cell delays only: Icarus cannot annotate the zero interconnect delays and
# rejects the empty top cell and the typical-only header values
/^ \(CELL$/ { held = $0; next }
held != "" {
  if ($0 ~ /CELLTYPE "csv_axi_slave"/) {
    skip = 1
  } else {
    print held
  }
  held = ""
}
skip { if ($0 ~ /^ \)$/) skip = 0; next }
/INTERCONNECT|VOLTAGE|PROCESS|TEMPERATURE/ { next }

# Clock gates without delay: the balanced tree clocks the gated flops with the
# others, which the unbalanced netlist would not
/IOPATH CLK GCLK/ {
  sub(/IOPATH CLK GCLK .*/, "IOPATH CLK GCLK (0.0000:0.0000:0.0000) (0.0000:0.0000:0.0000))")
}
{ print }
