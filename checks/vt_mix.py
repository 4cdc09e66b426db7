#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from netlist import NetlistError, cell_flavour, read_netlist

# Tap, filler and decap cells hold no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt"}


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells in each Vt flavour of a netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"VT MIX FAIL: {error}")
        return 1

    counts = collections.Counter()
    others = collections.Counter()
    physical = 0
    for cell, _ in netlist.instances.values():
        flavour = cell_flavour(cell)
        if PHYSICAL.match(cell):
            physical += 1
        elif flavour:
            counts[flavour] += 1
        else:
            others[cell] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT MIX FAIL: no standard cell in {args.netlist}")
        return 1

    print(f"{args.netlist}: {total} standard cells, {physical} tap, filler and decap cells left out")
    for cell, count in sorted(others.items()):
        print(f"not counted: {count} {cell}")
    for flavour, name in FLAVOURS.items():
        print(f"FIGURE {name}_cells {counts[flavour]}")
        print(f"FIGURE {name}_pct {100.0 * counts[flavour] / total:.1f}")
    share = 100.0 * counts["SL"] / total
    if share > args.max_slvt_pct:
        print(f"VT MIX FAIL: SLVT is {share:.1f}% of the standard cells, above {args.max_slvt_pct:g}%")
        return 1
    print("VT MIX PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
