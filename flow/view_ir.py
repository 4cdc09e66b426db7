#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
LOG_FIELDS = {
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "total_w": r"Total power\s*:\s*(\S+) W",
    "average_v": r"Average IR drop\s*:\s*(\S+) V",
    "worst_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "worst_pct": r"Percentage drop\s*:\s*(\S+) %",
}
POWER_GROUPS = ("macro", "clock", "sequential", "combinational")


def fail(message):
    sys.exit(f"FAIL: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(check, name):
    if name not in check.get("figures", {}):
        fail(f"the sign-off report has no figure {name}")
    return check["figures"][name]["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        fail(f"{args.report} has no ir or power check")

    # SAME LAYOUT
    # The drop belongs to the layout that the sign-off run read, so its DEF must be this one.
    # An ECO's run also names the layout that it started from.
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not layouts:
        fail(f"{args.report} names no DEF input")
    if os.path.normpath(args.def_file) in layouts:
        layout = os.path.normpath(args.def_file)
        digest = layouts[layout]
    elif len(layouts) == 1:
        (layout, digest), = layouts.items()
    else:
        fail(f"the sign-off run read another layout than {args.def_file}: {', '.join(sorted(layouts))}")
    if sha256(args.def_file) != digest:
        fail(f"the sign-off run read another {layout} than {args.def_file}")

    # DROP PER RAIL
    rails = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        if match:
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
            if not found:
                fail(f"cannot read the ir item {item['name']}: {item['text']}")
            pct, limit, mv, where, x, y = found.groups()
            rails[match.group(1)] = {"status": item["status"], "pct": float(pct), "limit": float(limit),
                                     "mv": float(mv), "where": where, "x": float(x), "y": float(y)}
    for rail in RAILS:
        if rail not in rails:
            fail(f"the ir check has no drop item for {rail}")
        text = (Path(args.ir_dir) / f"{rail}.log").read_text()
        for key, pattern in LOG_FIELDS.items():
            found = re.search(pattern, text)
            if not found:
                fail(f"{rail}.log has no line for {key}")
            rails[rail][key] = float(found.group(1))
        if abs(rails[rail]["worst_v"] * 1000 - rails[rail]["mv"]) > 0.1:
            fail(f"{rail}.log gives {rails[rail]['worst_v'] * 1000:.1f} mV, the report {rails[rail]['mv']} mV")

    # WORST POINTS
    # The ground rail's supply is 0 V, so both rails' shares count against VDD.
    supply = rails["VDD"]["supply_v"]
    if supply <= 0:
        fail("VDD.log gives no positive supply voltage")
    # Fill, tap and edge cells sit on the rails but draw nothing, so only the
    # instances that the analysis gave a power count.
    for rail in RAILS:
        script = (Path(args.ir_dir) / f"{rail}.tcl").read_text()
        watts = re.search(r"set ::so::watts \[list (.*?)\]\n", script, re.S)
        if not watts:
            fail(f"{rail}.tcl gives no instance power")
        drawing = {name.replace("\\", "") for name, value in re.findall(r'"([^"]+)" "([^"]+)"', watts.group(1))
                   if float(value) > 0}
        drops = {}
        with open(Path(args.ir_dir) / f"{rail}.voltage.csv", newline="") as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                drop = supply - volts if rail == "VDD" else volts
                name = row["Instance"].replace("\\", "")
                if name not in drawing:
                    continue
                if name not in drops or drop > drops[name][0]:
                    drops[name] = (drop, float(row["X location"]), float(row["Y location"]))
        if not drops:
            fail(f"{rail}.voltage.csv holds no points")
        ranked = sorted(drops.items(), key=lambda entry: -entry[1][0])
        if abs(ranked[0][1][0] * 1000 - rails[rail]["mv"]) > 0.1:
            fail(f"the worst point of {rail}.voltage.csv differs from the report")
        rails[rail]["ranked"] = ranked[:args.worst]
        rails[rail]["over"] = [sum(1 for drop, _, _ in drops.values() if drop > share * supply / 100)
                               for share in (1, 2, 2.5, 3)]
        rails[rail]["instances"] = len(drops)

    # FEED POINTS
    sources = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
    notes = " ".join(checks["ir"].get("notes", []))
    for rail in RAILS:
        if rail not in sources:
            fail(f"{args.sources} gives no feed points for {rail}")
        found = re.search(rf"{rail} at the (\d+) points", notes)
        if not found or int(found.group(1)) != len(sources[rail]):
            fail(f"the ir check fed {rail} at other points than {args.sources} gives")
        script = (Path(args.ir_dir) / f"{rail}.tcl").read_text()
        boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', script)
        centres = sorted((layer, round((int(x0) + int(x1)) / 2000, 3), round((int(y0) + int(y1)) / 2000, 3))
                         for layer, x0, y0, x1, y1 in boxes)
        given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources[rail])
        if centres != given:
            fail(f"the points of {rail}.tcl differ from {args.sources}")

    # POWER OF THE WORKLOAD
    power = checks["power"]
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if total is None:
        fail("the power check has no total")

    lines = [f"Static IR drop of the sign-off run of {layout} (sha256 {digest[:12]}), verdict {report.get('verdict')}.",
             f"Figures are quoted from that run's report and ir folder.", "",
             "WORKLOAD POWER",
             f"{total}, {rails['VDD']['total_w'] * 1000:.0f} mW in the drop analysis"]
    lines += [f"  {name:<14} {figure(power, name + '_power_mw'):7.1f} mW" for name in POWER_GROUPS]
    lines += [f"  note: {note}" for note in power.get("notes", [])]
    lines += ["", f"STATIC DROP (supply {supply:.2f} V)",
              "rail  status  worst_%  limit_%  worst_mV  average_mV  worst point"]
    for rail in RAILS:
        entry = rails[rail]
        lines.append(f"{rail:<5} {entry['status']:<7} {entry['pct']:7.3f}  {entry['limit']:7.1f}  {entry['mv']:8.1f}"
                     f"  {entry['average_v'] * 1000:10.2f}  {entry['where']} ({entry['x']:.3f}, {entry['y']:.3f})")
    lines += [f"  note: {note}" for note in checks["ir"].get("notes", [])]
    lines += ["", "WORST INSTANCES", "rail  drop_mV  drop_%  x_um  y_um  instance"]
    for rail in RAILS:
        for name, (drop, x, y) in rails[rail]["ranked"]:
            lines.append(f"{rail:<5} {drop * 1000:7.2f}  {drop / supply * 100:6.3f}  {x:.3f}  {y:.3f}  {name}")
    lines += ["", "INSTANCES OVER A SHARE OF THE SUPPLY", "rail  instances  over_1%  over_2%  over_2.5%  over_3%"]
    for rail in RAILS:
        over = rails[rail]["over"]
        lines.append(f"{rail:<5} {rails[rail]['instances']:9d}  {over[0]:7d}  {over[1]:7d}  {over[2]:9d}  {over[3]:7d}")
    lines += ["", f"FEED POINTS ({Path(args.sources).name}, copied as feed_points.toml)"]
    for rail in RAILS:
        layers = sorted({layer for layer, _, _ in sources[rail]})
        lines.append(f"{rail:<5} {len(sources[rail])} points on {','.join(layers)}, ideal sources at the supply voltage")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"ir: VDD {rails['VDD']['pct']:.2f}%, VSS {rails['VSS']['pct']:.2f}% from {args.report}")


if __name__ == "__main__":
    main()
