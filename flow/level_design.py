#!/usr/bin/env python3
"""Design description of a level built anew from the 1.1 sources.

The 1.1 description (the frozen RTL and bench with the ECO patches, in their
patched copy) with the level's core clock period and functional constraints:
the 1.1 GHz grade (fld_fast) and the compact derivative (fld_compact).
Written into the build folder by make.
"""
import json
import pathlib
import sys


def main():
    source, target, period_ns, sdc = sys.argv[1:]
    design = json.loads(pathlib.Path(source).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{source}: expected one clock on port clk, found {len(clocks)}")
    clocks[0]["period_ns"] = float(period_ns)
    clocks[0]["target_ns"] = float(period_ns)
    design["flow"]["sdc"] = [sdc]
    for name in design["files"] + design["bench"]["files"] + [design["model"], sdc]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"{target}: {name} is missing")
    pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(target).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
