#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import simulation

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "reset_x_tb.sv"
RUNS = ("both", "core", "ring")
END = re.compile(r"^XCHECK END (\w+) core_cycles (\d+) ring_cycles (\d+) unknown (\d+)$", re.M)
UNKNOWN = re.compile(r"^XCHECK UNKNOWN (\w+) (\S+) = (\S+) at cycle (\d+) \(([\d.]+) ns\)$", re.M)
CLEAR = re.compile(r"^XCHECK CLEAR (\w+) (.+?) (\d+) cycles from release to the first credit$", re.M)
NO_CLEAR = re.compile(r"^XCHECK NOCLEAR (\w+) (.*)$", re.M)


def judge(run, text):
    """Returns the failures of one run, and what it covered."""
    failures = []
    for name, signal, value, cycle, time in UNKNOWN.findall(text):
        failures.append(f"{name}: {signal} is unknown ({value}) at cycle {cycle}, {time} ns")
    for name, message in NO_CLEAR.findall(text):
        failures.append(f"{name}: {message}")
    ends = END.findall(text)
    if len(ends) != 1 or ends[0][0] != run:
        failures.append(f"{run}: the bench did not reach its end")
        return failures, None
    _, core_cycles, ring_cycles, unknown = ends[0]
    if int(unknown) != len(UNKNOWN.findall(text)):
        failures.append(f"{run}: the bench counted {unknown} unknown signals, the log shows {len(UNKNOWN.findall(text))}")
    if int(core_cycles) == 0 or int(ring_cycles) == 0:
        failures.append(f"{run}: no cycle was checked in one of the domains")
    clears = [f"{cycles} cycles after the {what}" for _, what, cycles in CLEAR.findall(text)]
    return failures, f"{run}: {core_cycles} clk and {ring_cycles} ring_clk cycles checked, first credit {', '.join(clears) or 'never'}"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run with idle inputs, checking outputs for unknowns.")
    parser.add_argument("--sources", type=pathlib.Path, nargs="+", required=True, help="the design and its macro models")
    parser.add_argument("--cells", type=pathlib.Path, help="the kit's cell model folder, for cells the design instantiates")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    failures = []
    try:
        library = simulation.cell_library(args.cells, args.work) if args.cells else []
        for run in RUNS:
            text, seconds = simulation.run(args.simulate, [*library, *args.sources, BENCH], "reset_x_tb",
                                           [f"+reset={run}"], args.work, f"reset_x_{run}", args.timeout)
            run_failures, summary = judge(run, text)
            failures.extend(run_failures)
            if summary:
                print(f"{summary} ({seconds:.1f} s)")
    except simulation.SimulationError as error:
        print(f"RESET X FAIL: {error}")
        return 1

    print(f"FIGURE reset_x_unknowns {sum(' is unknown (' in failure for failure in failures)}")
    for failure in failures:
        print(f"RESET X FAIL: {failure}")
    if failures:
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
