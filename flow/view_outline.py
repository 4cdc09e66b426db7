#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
ORIGIN = re.compile(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SHAPE = re.compile(r"^\s*(RECT|POLYGON)\s+(.*?)\s*;")
FIELD = re.compile(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;")


def number(text):
    return f"{float(text):.4f}"


# OUTLINE OF AN ABSTRACT
# One line for the size and origin, one for each pin's direction and use, and
# one for each pin shape, sorted so that the order of writing does not count.
def outline(path, macro):
    lines = []
    shapes = {}
    pins = {}
    inside = False
    pin = None
    layer = None
    in_port = False
    ended = False
    for raw in Path(path).read_text().splitlines():
        found = MACRO.match(raw)
        if found:
            inside = found.group(1) == macro
            continue
        if not inside:
            continue
        if re.match(rf"^\s*END\s+{re.escape(macro)}\s*$", raw):
            ended = True
            break
        if pin is None:
            if found := SIZE.match(raw):
                lines.append(f"SIZE {number(found.group(1))} BY {number(found.group(2))}")
            elif found := ORIGIN.match(raw):
                lines.append(f"ORIGIN {number(found.group(1))} {number(found.group(2))}")
            elif found := PIN.match(raw):
                pin = found.group(1)
                pins[pin] = {}
                shapes[pin] = []
            continue
        if re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", raw):
            pin = None
        elif re.match(r"^\s*PORT\s*$", raw):
            in_port = True
            layer = None
        elif in_port and re.match(r"^\s*END\s*$", raw):
            in_port = False
        elif in_port and (found := LAYER.match(raw)):
            layer = found.group(1)
        elif in_port and (found := SHAPE.match(raw)):
            points = " ".join(number(value) for value in found.group(2).split())
            shapes[pin].append(f"PIN {pin} {layer} {found.group(1)} {points}")
        elif in_port and raw.split()[:1] in (["RECT"], ["POLYGON"]):
            raise ValueError(f"{path}: a shape of {pin} that does not end on its line")
        elif found := FIELD.match(raw):
            pins[pin][found.group(1)] = found.group(2)
    if not lines or not pins:
        raise ValueError(f"{path}: no macro {macro} with a size and pins")
    if not ended:
        raise ValueError(f"{path}: the file ends inside macro {macro}")
    described = {}
    for name in sorted(pins):
        fields = " ".join(f"{key} {pins[name].get(key, '-')}" for key in ("DIRECTION", "USE"))
        described[name] = [f"PIN {name} {fields}"] + sorted(shapes[name])
    return lines, described


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fld_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reference, reference_pins = outline(args.reference, args.macro)
        candidate, candidate_pins = outline(args.lef, args.macro)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")

    # DIFFERENCES
    failures = [f"{line} in {args.lef}, {other} in {args.reference}"
                for line, other in zip(candidate, reference) if line != other]
    if len(candidate) != len(reference):
        failures.append(f"{len(candidate)} size and origin lines, {len(reference)} in {args.reference}")
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            failures.append(f"pin {name}: missing from {args.lef}")
        elif name not in reference_pins:
            failures.append(f"pin {name}: not in {args.reference}")
        else:
            ours, theirs = candidate_pins[name], reference_pins[name]
            if ours[0] != theirs[0]:
                failures.append(f"pin {name}: {ours[0]}, {theirs[0]} in {args.reference}")
            if ours[1:] != theirs[1:]:
                failures.append(f"pin {name}: other shapes than in {args.reference}")

    # DIFF
    # Written in both cases, so that the hand-off shows what was compared.
    flat = [candidate + [line for lines in candidate_pins.values() for line in lines],
            reference + [line for lines in reference_pins.values() for line in lines]]
    diff = list(difflib.unified_diff(flat[1], flat[0], args.reference, args.lef, n=0, lineterm=""))
    header = [f"# {args.macro} of {args.lef} against {args.reference}:",
              f"# size, origin, and the direction, use, layers and shapes of {len(candidate_pins)} pins",
              f"# lines only in the reference: {sum(1 for line in diff[2:] if line.startswith('-'))}, "
              f"only in this abstract: {sum(1 for line in diff[2:] if line.startswith('+'))}"]
    Path(args.out).write_text("\n".join(header + diff) + "\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: the outline differs, see {args.out}")
        sys.exit(1)
    print(f"{Path(args.lef).name}: size, origin and {len(candidate_pins)} pins with their layers and shapes "
          f"as in {args.reference}")


if __name__ == "__main__":
    main()
