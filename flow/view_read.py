#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def read_pins(path):
    die = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("# die"):
            die = [float(value) for value in fields[2:6]]
        elif fields and not line.startswith("#"):
            name, direction, edge, layers, x, y = fields
            pins[name] = {"edge": edge, "layers": layers.split(","), "x": float(x), "y": float(y)}
    if die is None or not pins:
        sys.exit(f"FAIL: {path}: no die line or no pins")
    return die, pins


def same_box(box, die):
    return all(abs(a - b) < 0.002 for a, b in zip((box.left, box.bottom, box.right, box.top), die))


def check_gds(path, die):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["fld_top"]:
        return [f"{path}: top cells {tops}, expected fld_top alone"]
    box = layout.top_cell().dbbox()
    if not same_box(box, die):
        return [f"{path}: fld_top spans {box}, the die is {die}"]
    print(f"{path.name}: top cell fld_top, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells on {len(layout.layer_indexes())} layers")
    return []


def check_lef(path, die, pins, blocked):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config = db.LEFDEFReaderConfiguration()
    layout.read(str(path), options)
    failures = []
    cell = layout.cell("fld_top")
    if cell is None:
        return [f"{path}: no macro fld_top"]
    box = cell.dbbox()
    if not same_box(box, die):
        failures.append(f"{path}: fld_top spans {box}, the die is {die}")

    # PINS AND OBSTRUCTIONS
    found = {}
    obstructions = set()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        layer, _, purpose = name.partition(".")
        if purpose == "OBS":
            obstructions.add(layer)
            for shape in cell.shapes(index).each():
                if not same_box(shape.dbbox(), die):
                    failures.append(f"{path}: an obstruction on {layer} does not cover the die")
        elif purpose == "LABEL":
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    found.setdefault(shape.text_string, []).append((layer, shape.text_dpos))
    if sorted(obstructions) != sorted(blocked):
        failures.append(f"{path}: obstructions on {sorted(obstructions)}, expected {sorted(blocked)}")
    for name, pin in pins.items():
        if name not in found:
            failures.append(f"{path}: no pin {name}")
            continue
        for layer, position in found[name]:
            if layer not in pin["layers"]:
                failures.append(f"{path}: {name} on {layer}, the layout gives {','.join(pin['layers'])}")
            gap = {"west": position.x - die[0], "east": die[2] - position.x,
                   "south": position.y - die[1], "north": die[3] - position.y}.get(pin["edge"], 0.0)
            if gap > 0.5:
                failures.append(f"{path}: {name} lies {gap:.3f} um inside the {pin['edge']} edge")
    for name in found:
        if name not in pins:
            failures.append(f"{path}: pin {name} is not in the layout")
    if not failures:
        print(f"{path.name}: macro fld_top, {box.width():.3f} x {box.height():.3f} um, {len(found)} pins on "
              f"their edges and layers, obstructions on {','.join(sorted(obstructions))}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--blocked", nargs="+", default=[f"M{level}" for level in range(1, 9)])
    args = parser.parse_args()

    die, pins = read_pins(args.pins)
    failures = []
    for path, check in ((args.gds, lambda: check_gds(args.gds, die)),
                        (args.lef, lambda: check_lef(args.lef, die, pins, args.blocked))):
        if path is None:
            continue
        try:
            failures += check()
        except Exception as error:
            failures.append(f"{path}: {error}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
