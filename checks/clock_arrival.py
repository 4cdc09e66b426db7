#!/usr/bin/env python3
"""Clock arrival at the port registers of a drop-in layout against its reference.

The port budgets count from the block's own mean clock arrival at the
registers on port paths, so sign-off cannot see a layout whose whole tree is
earlier or later than the one the chip was balanced to. This check holds the
mean arrival of a candidate layout within a window of the reference layout's,
at the slow corner in the functional mode.

Each side is either a port-clock report of the flow (the line
'clk func_slow registers N latency min A mean B max C ps ...') or sign-off's
report.json (the figure clock_arrival_clk_func_SS_ns). Anything that cannot be
read fails the check.
"""
import argparse
import json
import pathlib
import re
import sys

FIGURE = "clock_arrival_{clock}_func_SS_ns"
LINE = re.compile(r"^(\S+)\s+(\S+)\s+registers\s+(\d+)\s+latency min\s+(-?[\d.]+)\s+mean\s+(-?[\d.]+)\s+max\s+(-?[\d.]+) ps")


def mean_arrival(path, clock, scene):
    """The mean arrival in ps and a short description of where it came from."""
    file = pathlib.Path(path)
    if not file.is_file():
        raise ValueError(f"{path}: no such file")
    if file.suffix == ".json":
        figures = json.loads(file.read_text()).get("figures", {})
        name = FIGURE.format(clock=clock)
        if name not in figures or not isinstance(figures[name], (int, float)):
            raise ValueError(f"{path}: no figure {name}")
        return 1000.0 * figures[name], f"{name} of sign-off"
    found = []
    for line in file.read_text().splitlines():
        match = LINE.match(line)
        if match and match.group(1) == clock and match.group(2) == scene:
            found.append(match)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} lines for {clock} in {scene}, expected one")
    match = found[0]
    return float(match.group(5)), f"mean of {match.group(3)} port registers in {scene}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="the released layout's report")
    parser.add_argument("--candidate", required=True, help="the drop-in layout's report")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scene", default="func_slow", help="scene of a flow report")
    parser.add_argument("--window-ps", type=float, default=20.0)
    args = parser.parse_args()

    try:
        reference, reference_from = mean_arrival(args.reference, args.clock, args.scene)
        candidate, candidate_from = mean_arrival(args.candidate, args.clock, args.scene)
    except (ValueError, json.JSONDecodeError) as error:
        print(f"CLOCK ARRIVAL FAIL: {error}")
        return 1
    shift = candidate - reference
    print(f"reference {args.reference}: {reference:.1f} ps ({reference_from})")
    print(f"candidate {args.candidate}: {candidate:.1f} ps ({candidate_from})")
    print(f"FIGURE clock_arrival_reference_ps {reference:.1f}")
    print(f"FIGURE clock_arrival_candidate_ps {candidate:.1f}")
    print(f"FIGURE clock_arrival_shift_ps {shift:+.1f}")
    if abs(shift) > args.window_ps:
        print(f"CLOCK ARRIVAL FAIL: the mean arrival of {args.clock} moved {shift:+.1f} ps, "
              f"outside the {args.window_ps:.0f} ps window")
        return 1
    print(f"CLOCK ARRIVAL PASS: {shift:+.1f} ps, within {args.window_ps:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
