#!/usr/bin/env python3
"""Prints the worst paths and the static drop of a sign-off run for its record.

With --classes it prints instead the worst setup slack of each endpoint class
(a register with its bits and entries joined, a clock gate's enable, a macro
or an output port) in the functional mode at SS, and the worst port slack of
each interface.
"""
import json
import re
import sys
from pathlib import Path

arguments = [argument for argument in sys.argv[1:] if argument != "--classes"]
run = Path(arguments[0] if arguments else "build/signoff/fld")
INTERFACES = (
    ("w_* in", r"w_(valid|type|flit)", "start"), ("w_crd_* out", r"w_crd_", "end"),
    ("s_* in", r"s_alloc_(valid|index|entry)", "start"), ("s_alloc_ready out", r"s_alloc_ready$", "end"),
    ("e_*_ready in", r"e_\w+_ready$", "start"), ("e_* out", r"e_\w+_(valid|msg)", "end"),
    ("n_err_* out", r"n_err_", "end"), ("n_ring_* in", r"n_ring_in", "start"), ("n_ring_* out", r"n_ring_out", "end"),
)


def classes(table):
    worst = {}
    ports = {}
    rows = 0
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
            continue
        rows += 1
        slack, end, start = float(fields[4]), fields[5], fields[6]
        name = re.sub(r"\$.*$", "", end.split("/")[0]) if "/" in end else end
        name = re.sub(r"\[\d+\]", "[*]", name)
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start)
        for interface, pattern, side in INTERFACES:
            pin = start if side == "start" else end
            if "/" not in pin and re.match(pattern, pin) and (interface not in ports or slack < ports[interface][0]):
                ports[interface] = (slack, start, end)
    if rows == 0:
        sys.exit(f"no setup slack in {table}")
    for name, (slack, start) in sorted(worst.items(), key=lambda item: item[1][0])[:14]:
        print(f"class {slack * 1000:+7.1f} ps  {name}  from {start.split('/')[0]}")
    for interface, _, _ in INTERFACES:
        if interface not in ports:
            sys.exit(f"no path of {interface} in {table}")
        slack, start, end = ports[interface]
        print(f"port  {slack * 1000:+7.1f} ps  {interface}  {start} -> {end}")


if "--classes" in sys.argv:
    classes(run / "timing" / "func" / "SS" / "sta.tsv")
    sys.exit(0)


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
