#!/usr/bin/env python3
"""Cells of each channel by unit, and their density in a planned outline."""
import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Design, bbox, box_area, channels_of, clip, free_row_area, grow, macros_of, read_lef  # noqa: E402

# CELL KINDS
# Repair, tree and scan cells carry the name of the step that made them.
# Synthesized gates are anonymous and take the unit of the nearest register
# or macro that they feed.
KINDS = [
    ("hold", re.compile(r"^hold\d")),
    ("clock", re.compile(r"^(clkbuf|clock_root|macro_clock|clockgate\$|clkload)")),
    ("scan", re.compile(r"^scan_")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repair", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_cap|max_length|fanout)")),
]
LEAF = re.compile(r"^(FILL|DECAP|TAP)")


def unit_of(name):
    if "." not in name:
        return None
    unit = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[k]", unit) if unit.startswith("gen_pair") else unit


def label_cells(design, lef):
    units = {}
    kinds = {}
    for name, component in design.components.items():
        master = component["master"]
        if LEAF.match(master):
            continue
        if lef[master]["class"].startswith("BLOCK"):
            units[name] = unit_of(name) or "macro"
            continue
        kind = next((kind for kind, pattern in KINDS if pattern.match(name)), None)
        if kind:
            kinds[name] = kind
        elif unit_of(name):
            units[name] = unit_of(name)

    # Breadth first from every register and macro back through the gates and
    # buffers that feed it.
    drivers = {}
    loads = defaultdict(list)
    for net, terminals in design.nets.items():
        for component, pin in terminals:
            if component == "PIN":
                continue
            direction = lef[design.components[component]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = component
            else:
                loads[net].append(component)
    inputs = defaultdict(list)
    for net, driver in drivers.items():
        for load in loads[net]:
            inputs[load].append(driver)
    queue = deque(units)
    while queue:
        name = queue.popleft()
        for source in inputs[name]:
            if source not in units:
                units[source] = units[name]
                queue.append(source)
    return {name: kinds.get(name, units.get(name, "unattributed")) for name in set(units) | set(kinds)}


def regions_of(design, lef):
    """The channels of the floorplan check, and the bands around them."""
    channels, problem = channels_of(design, lef)
    if channels is None or problem:
        sys.exit(f"channels: {problem}")
    boxes = {name: bbox(component, lef) for name, component in macros_of(design, lef).items()}
    banks = [box for name, box in boxes.items() if name.startswith("gen_bank")]
    column = [box for name, box in boxes.items() if re.match(r"^u_(home|snp)_queue", name)]
    data = [box for name, box in boxes.items() if name.startswith("u_dat_queue")]
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    west = min(box[0] for box in banks)
    east = min(box[0] for box in column)
    return channels + [
        ("west band", (core[0], core[1], west, core[3])),
        ("north band", (west, max(box[3] for box in banks), east, core[3])),
        ("south band", (west, core[1], east, min(box[1] for box in banks))),
        ("east edge", (min(box[0] for box in data), core[1], core[2], core[3])),
    ]


def census(design, lef, labels):
    keepouts = [grow(bbox(component, lef), component["halo"] or [0.0] * 4)
                for component in macros_of(design, lef).values()]
    table = {}
    for name, window in regions_of(design, lef):
        units = Counter()
        for cell, component in design.components.items():
            master = component["master"]
            if component["at"] is None or LEAF.match(master) or lef[master]["class"].startswith("BLOCK"):
                continue
            area = box_area(clip(bbox(component, lef), window))
            if area > 0:
                units[labels.get(cell, "unattributed")] += area
        table[name] = {"window": window, "rows": free_row_area(design, window, keepouts), "units": units}
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", required=True, help="placed layout of the reference")
    parser.add_argument("--routed", required=True, help="routed layout of the reference")
    parser.add_argument("--plan", required=True, help="floorplan or placed layout of the planned outline")
    parser.add_argument("--limit", type=float, default=66.0, help="projected routed density, percent")
    parser.add_argument("--top", type=int, default=6, help="units listed for each channel")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    layouts = {}
    for role in ("placed", "routed", "plan"):
        design = Design(getattr(arguments, role))
        design.rows = [(x, y, x_end, y + lef[site]["size"][1]) for site, x, y, x_end in design.row_sites]
        layouts[role] = design
    reference = {role: census(layouts[role], lef, label_cells(layouts[role], lef)) for role in ("placed", "routed")}
    plan = census(layouts["plan"], lef, label_cells(layouts["plan"], lef))

    print(f"{'channel':10} {'ref rows':>9} {'placed':>8} {'routed':>8} {'ref %':>6} "
          f"{'plan rows':>9} {'plan %':>7} {'proj placed':>11} {'proj routed':>11}")
    failed = 0
    for name, planned in plan.items():
        placed = sum(reference["placed"][name]["units"].values())
        routed = sum(reference["routed"][name]["units"].values())
        rows = reference["routed"][name]["rows"]
        now = sum(planned["units"].values())
        projected = 100 * routed / planned["rows"]
        failed += projected > arguments.limit
        print(f"{name:10} {rows:9.1f} {placed:8.1f} {routed:8.1f} {100 * routed / rows:5.1f}% "
              f"{planned['rows']:9.1f} {100 * now / planned['rows']:6.1f}% "
              f"{100 * placed / planned['rows']:10.1f}% {projected:10.1f}%{'  over' if projected > arguments.limit else ''}")
    print()
    for title, table in (("the routed reference", reference["routed"]), ("the plan", plan)):
        print(f"cells of each channel by unit in {title}, um2 (top {arguments.top})")
        for name, entry in table.items():
            listed = ", ".join(f"{unit} {area:.0f}" for unit, area in entry["units"].most_common(arguments.top))
            print(f"  {name:10} {listed}")
        print()
    print(f"{failed} of {len(plan)} channels project above {arguments.limit:g}% routed")


if __name__ == "__main__":
    main()
