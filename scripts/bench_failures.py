#!/usr/bin/env python3
"""List the bench runs of a sign-off report, each with its verdict."""
import json
import sys

report = json.load(open(sys.argv[1]))
bench = report.get("checks", {}).get("bench")
if not bench or not bench.get("items"):
    sys.exit("no bench items in %s" % sys.argv[1])
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
if not runs:
    sys.exit("no bench runs in %s" % sys.argv[1])
for item in runs:
    verdict = "PASS" if item["status"] == "pass" else "FAIL"
    text = " ".join(item.get("text", "").split())
    print("%s %s: %s" % (verdict, item["name"], text[:300]))
