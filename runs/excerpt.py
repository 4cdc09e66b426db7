#!/usr/bin/env python3
"""Prints the worst paths and the static drop of a sign-off run for its record."""
import json
import re
import sys
from pathlib import Path

run = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/fld")


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if block.startswith("Startpoint: ") and slack:
            yield float(slack.group(1)), block


def stages(block, count):
    rows = []
    for line in block.splitlines():
        match = re.match(r"\s*(?:\d+\s+)?(?:\S+\s+)?\S+\s+(\d+\.\d+)\s+(\d+\.\d+) [\^v] (\S+) \((\S+)\)", line)
        if match:
            rows.append((float(match.group(1)), line.rstrip()))
    return [line for delay, line in sorted(rows, reverse=True)[:count]]


for mode in ("func", "shift"):
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        report = run / "timing" / mode / corner / f"{check}.rpt"
        if not report.exists():
            sys.exit(f"missing {report}")
        found = list(paths(report))
        if not found:
            sys.exit(f"no path in {report}")
        slack, block = min(found, key=lambda item: item[0])
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block)
        print(f"{mode} {corner} {check}: {slack * 1000:+.1f} ps, {start} -> {end}"
              f" (group {group.group(1) if group else '?'})")
        for line in stages(block, 3):
            print("    " + line.strip())
        for label in ("data arrival time", "library setup time", "library hold time", "data required time"):
            line = next((line for line in block.splitlines() if line.strip().endswith(label)), None)
            if line:
                print("    " + line.strip())

report = json.loads((run / "report.json").read_text())
for item in report["checks"]["ir"]["items"]:
    print(f"ir {item['name']}: {item['status']}, {item['text']}")
