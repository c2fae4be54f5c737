#!/usr/bin/env python3
"""SHA-256 list of the build files behind a hand-off manifest's views, for sha256sum -c.

GDS files are left out: their records carry the date of the run that wrote
them, so scripts/gds_digest.py compares them without the dates."""
import re
import sys

BUILT = {
    r"(csv_\w+)/\1\.v": r"build/\1/final.v",
    r"(csv_\w+)/\1\.lef": r"build/\1/\1.lef",
    r"(csv_\w+)/(\1_\w+\.lib)": r"build/\1/\2",
}

text = sys.stdin.read()
rows = re.findall(r"\* - ``([^`]+)``\n\s+- (\d+)\n\s+- ``([0-9a-f]{64})``", text)
if not rows:
    sys.exit("no manifest rows on stdin")
print(f"# {sys.argv[1]}" if len(sys.argv) > 1 else "# SHA-256 of the build files behind the hand-off views")
for name, size, digest in rows:
    for pattern, path in BUILT.items():
        if re.fullmatch(pattern, name):
            print(f"{digest}  {re.sub(pattern, path, name)}")
