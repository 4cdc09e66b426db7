#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
HEADING = re.compile(r"^#\s*(WEST|EAST|NORTH|SOUTH),\s*(\w+) TO (\w+)")
BUS = re.compile(r"^(\S+)\[(\d+):(\d+)\]$")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = {}
    for block in re.split(r"\n(?=\s*- )", section.group(2)):
        header = PIN.match(block)
        if not header:
            continue
        name, direction, use = header.groups()
        shapes = LAYER.findall(block)
        place = PLACE.search(block)
        if not shapes or not place:
            sys.exit(f"{path}: pin {name} has no shape or position")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        layers = sorted({shape[0] for shape in shapes})
        pins[name] = {"direction": direction.lower(), "use": use.lower(), "x": x, "y": y, "layers": layers}
    if len(pins) != int(section.group(1)):
        sys.exit(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return die, pins


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.5 else None


def members(group, pins):
    bus = BUS.match(group)
    if bus:
        base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    return [group]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--order-out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    failures = []

    # PIN TABLE
    rows = [f"# die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um",
            "# pin direction edge layers x_um y_um"]
    for name in sorted(pins):
        pin = pins[name]
        edge = "supply" if pin["use"] in ("power", "ground") else edge_of(pin, die)
        if edge is None:
            failures.append(f"{name}: at ({pin['x']:.3f}, {pin['y']:.3f}) um, on no edge")
            edge = "none"
        pin["edge"] = edge
        rows.append(f"{name} {pin['direction']} {edge} {','.join(pin['layers'])} {pin['x']:.3f} {pin['y']:.3f}")
    for name in ("VDD", "VSS"):
        if name not in pins or pins[name]["layers"] != ["M9"]:
            failures.append(f"{name}: expected a supply pin on M9 alone")

    # ORDER OF EACH EDGE
    lines = ["# Positions run along the edge (y on west and east, x on north and south).",
             "# A bus gives the position of its first bit as written, then of its last."]
    placed = set()
    rising = None
    previous = None
    for raw in Path(args.pin_order).read_text().splitlines():
        heading = HEADING.match(raw)
        if heading:
            rising = heading.group(2) in ("SOUTH", "WEST")
            previous = None
            axis = "y" if heading.group(1) in ("WEST", "EAST") else "x"
            lines.append(f"{raw.strip()} ({axis} in um)")
            continue
        if not raw.strip() or raw.startswith("#"):
            lines.append(raw)
            continue
        side, group = raw.split()
        axis = "y" if side in ("west", "east") else "x"
        names = members(group, pins)
        missing = [name for name in names if name not in pins]
        if missing:
            failures.append(f"{group}: {len(missing)} pins not in the DEF, first {missing[0]}")
            continue
        for name in names:
            placed.add(name)
            if pins[name]["edge"] != side:
                failures.append(f"{name}: on the {pins[name]['edge']} edge, expected {side}")
        places = [pins[name][axis] for name in names]
        low, high = min(places), max(places)
        if rising is not None and previous is not None and (low < previous if rising else high > previous):
            failures.append(f"{group}: out of order along the {side} edge")
        previous = high if rising else low
        layers = ",".join(sorted({layer for name in names for layer in pins[name]["layers"]}))
        where = f"{places[0]:.3f}" if len(names) == 1 else f"{places[0]:.3f} .. {places[-1]:.3f}"
        lines.append(f"{side} {group} {layers} {where}")
    for name, pin in pins.items():
        if pin["edge"] != "supply" and name not in placed:
            failures.append(f"{name}: in the DEF, not in the pin order")

    # SCAN CHAINS
    chains = []
    current = None
    for raw in Path(args.chains).read_text().splitlines():
        if raw.startswith("chain "):
            _, name, clock, scan_in, scan_out, length = raw.split()
            current = {"name": name, "clock": clock, "in": scan_in, "out": scan_out, "length": int(length), "flops": 0}
            chains.append(current)
        elif raw.strip():
            if current is None:
                sys.exit(f"{args.chains}: a flop before the first chain line")
            current["flops"] += 1
    if not chains:
        failures.append(f"{args.chains}: no chains")
    summary = ["# chain clock scan_in scan_out flops inverts"]
    for chain in chains:
        if chain["flops"] != chain["length"]:
            failures.append(f"{chain['name']}: {chain['flops']} flops listed, the chain line gives {chain['length']}")
        for port in (chain["in"], chain["out"]):
            if port not in pins:
                failures.append(f"{chain['name']}: {port} is not a pin of the DEF")
        # Every SDFH stage drives QN, so a chain of odd length inverts its data.
        inverts = "yes" if chain["length"] % 2 else "no"
        summary.append(f"{chain['name']} {chain['clock']} {chain['in']} {chain['out']} {chain['length']} {inverts}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    Path(args.pins_out).write_text("\n".join(rows) + "\n")
    Path(args.order_out).write_text("\n".join(lines) + "\n")
    Path(args.chains_out).write_text("\n".join(summary) + "\n")
    signals = sum(1 for pin in pins.values() if pin["edge"] != "supply")
    print(f"pins: {signals} signal pins on their edges, {len(chains)} scan chains")


if __name__ == "__main__":
    main()
