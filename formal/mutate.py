#!/usr/bin/env python3
import sys
from pathlib import Path

# The condition at level 5 is stuck at 0 for one strip pair, given on an added port.
REACH_START = [
    ("  input  logic [6:0]                 large_min,\n",
     "  input  logic [6:0]                 large_min,\n"
     "  input  logic [5:0]                 mutant_bit,\n"),
    ("        reach_start[level+1][i] = large_min[level] ?",
     "        reach_start[level+1][i] = (large_min[level] && !(level == 5 && i == int'(mutant_bit))) ?"),
]

ACTIVE_RESET = [
    ("      active_lower <= '0;\n", ""),
    ("      active_lower <= staged[0 +: LANES*STRIPS];\n", ""),
    ("  // LANE COPIES\n",
     "  always_ff @(posedge active_clk) begin\n"
     "    active_lower <= staged[0 +: LANES*STRIPS];\n"
     "  end\n\n"
     "  // LANE COPIES\n"),
]

STAGED_RESET = [
    ("    always_ff @(posedge staged_clk[word] or negedge rst_n) begin\n"
     "      if (!rst_n) begin\n"
     "        word_q <= '0;\n"
     "      end else begin\n"
     "        word_q <= cfg_mask_wdata;\n"
     "      end\n"
     "    end\n",
     "    always_ff @(posedge staged_clk[word]) begin\n"
     "      word_q <= cfg_mask_wdata;\n"
     "    end\n"),
]

MUTANTS = {
    "reach_start": ("csv_cluster_former", REACH_START),
    "active_reset": ("csv_mask", ACTIVE_RESET),
    "staged_reset": ("csv_mask", STAGED_RESET),
}


def main():
    rtl, name, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    module, edits = MUTANTS[name]
    text = (rtl / f"{module}.sv").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"mutate.py: {module}.sv no longer holds the text that {name} changes: {old!r}")
        text = text.replace(old, new)
    text = text.replace(f"module {module}", f"module {module}_mutant", 1)
    out.write_text(text)


if __name__ == "__main__":
    main()
