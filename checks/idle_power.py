#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

import power_groups
import simulation

HERE = pathlib.Path(__file__).resolve().parent
HARNESS = HERE / "power_window_tb.sv"
POWER_SCRIPT = HERE / "power.tcl"
SCOPE = "power_window_tb/bench/dut"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS = CELL_GROUPS + ("Macro", "Pad")
FIGURE = re.compile(r"^FIGURE (\w+) ([-\d.eE+]+)$", re.M)
FAILURE = re.compile(r"^FAIL .*$", re.M)
POWER_ROW = re.compile(r"^(\w+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+[\d.]+%$", re.M)
ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)$", re.M)
WINDOW_END = re.compile(r"^WINDOW END ([\d.]+)$", re.M)
CORNER = re.compile(r"_(TT|SS|FF)_")


class PowerError(Exception):
    pass


# REPORTS
def read_report(path):
    """Standard-cell and macro power in mW, and the share of pins with activity from the dump."""
    try:
        text = path.read_text()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}") from error
    rows = {group: float(total) for group, _, _, _, total in POWER_ROW.findall(text)}
    missing = [group for group in ALL_GROUPS + ("Total",) if group not in rows]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)} row in the power report")
    if abs(sum(rows[group] for group in ALL_GROUPS) - rows["Total"]) > 1e-3 * max(rows["Total"], 1e-12):
        raise PowerError(f"{path}: the groups do not add up to the total")
    sources = {source: int(count) for source, count in ANNOTATION_ROW.findall(text)}
    if "unannotated" not in sources or "vcd" not in sources:
        raise PowerError(f"{path}: no activity annotation in the report")
    pins = sum(sources.values())
    return {
        "cells_mw": 1e3 * sum(rows[group] for group in CELL_GROUPS),
        "macro_mw": 1e3 * rows["Macro"],
        "dump_pct": 100.0 * sources["vcd"] / pins if pins else 0.0,
    }


def judge(load_report, idle_report, max_pct, min_dump_pct):
    load = read_report(load_report)
    idle = read_report(idle_report)
    failures = []
    for name, report in (("load", load), ("idle", idle)):
        print(f"{name}: standard cells {report['cells_mw']:.3f} mW, macros {report['macro_mw']:.3f} mW left out, "
              f"{report['dump_pct']:.1f}% of pins from the dump")
        if report["dump_pct"] < min_dump_pct:
            failures.append(f"only {report['dump_pct']:.1f}% of the pins in the {name} window have activity from the dump")
    if load["cells_mw"] <= 0:
        failures.append("the load window draws no standard-cell power")
        share = float("inf")
    else:
        share = 100.0 * idle["cells_mw"] / load["cells_mw"]
    print(f"FIGURE idle_power_mw {idle['cells_mw']:.3f}")
    print(f"FIGURE load_power_mw {load['cells_mw']:.3f}")
    print(f"FIGURE idle_power_pct {share:.1f}")
    if share > max_pct:
        failures.append(f"idle power is {share:.1f}% of full-load power, above {max_pct:g}%")
    return failures


def corner_of(libs):
    corners = set()
    for lib in libs:
        match = CORNER.search(lib.name)
        if match:
            corners.add(match.group(1))
    if len(corners) != 1:
        raise PowerError(f"the Liberty files name {sorted(corners) or 'no'} corners, expected one")
    return corners.pop()


def judge_groups(cell_list, netlist, lefs, idle_instances, load_instances, idle_report):
    """Splits the standard-cell power of both windows by the groups of power_groups."""
    try:
        lef = power_groups.read_lef_pins(lefs)
        cells = power_groups.read_cell_list(cell_list)
        groups = power_groups.group_instances(netlist, cells, lef)
        rows = power_groups.breakdown(groups, power_groups.read_instance_report(idle_instances),
                                      power_groups.read_instance_report(load_instances))
    except (OSError, power_groups.GroupError) as error:
        return [f"cannot split the power by group: {error}"]
    idle_mw = read_report(idle_report)["cells_mw"]
    total = sum(row[2] for row in rows)
    if abs(total - idle_mw) > 5e-3 * idle_mw:
        return [f"the idle instances add up to {total:.4f} mW, the design report gives {idle_mw:.4f} mW"]
    print("idle standard-cell power by group, largest first:")
    table = [("group", "cells", "idle mW", "share", "load mW")]
    table += [(group, str(count), f"{idle:.4f}", f"{100 * idle / total:.1f}%", f"{load:.3f}")
              for group, count, idle, load in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  " + "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    return []


# SIMULATION
def window_bounds(text):
    figures = {name: float(value) for name, value in FIGURE.findall(text)}
    bounds = {}
    for window, (start, end) in WINDOWS.items():
        if start not in figures or end not in figures:
            raise PowerError(f"the workload printed no {start} and {end}")
        if figures[end] <= figures[start]:
            raise PowerError(f"the {window} window is empty")
        bounds[window] = (figures[start], figures[end])
    return bounds


def run_power(args):
    if not args.spef and not (args.placed_def and args.rc):
        raise PowerError("give --spef, or --def with --rc")
    inputs = [*args.libs, *args.lefs, args.netlist, args.sdc] + ([args.spef] if args.spef else [args.placed_def, args.rc])
    for path in inputs:
        if not path.is_file():
            raise PowerError(f"missing {path}")
    library = simulation.cell_library(args.cells, args.work)
    design = [*library, *args.macros, args.netlist, *args.bench]
    workload = ["+test=workload", f"+period_ns={args.period_ns}"]

    text, seconds = simulation.run(args.simulate, [*design, HARNESS], "power_window_tb", workload, args.work,
                                   "workload", args.timeout)
    if "BENCH PASS" not in text:
        failures = FAILURE.findall(text)
        raise PowerError(f"the workload fails on the netlist: {failures[0] if failures else 'no verdict'}")
    bounds = window_bounds(text)
    print(f"workload on the netlist: {seconds:.1f} s, "
          + ", ".join(f"{window} {start:.1f} to {end:.1f} ns" for window, (start, end) in bounds.items()))

    def dump(window):
        start, end = bounds[window]
        vcd = args.work / f"{window}.vcd"
        vcd.unlink(missing_ok=True)
        plusargs = [*workload, f"+dump={vcd.resolve()}", f"+start_ns={start}", f"+end_ns={end}"]
        log, seconds = simulation.run(args.simulate, [*design, HARNESS], "power_window_tb", plusargs,
                                      args.work, f"dump_{window}", args.timeout)
        reached = [float(value) for value in WINDOW_END.findall(log)]
        if not reached or reached[0] < end or not vcd.is_file():
            raise PowerError(f"the {window} window was not dumped to its end")
        return window, vcd, seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
        dumps = list(pool.map(dump, WINDOWS))
    for window, vcd, seconds in dumps:
        print(f"{window} window dumped in {seconds:.1f} s, {vcd.stat().st_size / 1e6:.0f} MB")

    environment = dict(os.environ,
                       POWER_LIBS=" ".join(str(lib) for lib in args.libs),
                       POWER_SDC=str(args.sdc),
                       POWER_SCOPE=SCOPE,
                       POWER_TOP="fld_top",
                       POWER_REPORTS=str(args.work),
                       POWER_LEFS=" ".join(str(lef) for lef in args.lefs),
                       POWER_WINDOWS=" ".join(f"{window} {vcd}" for window, vcd, _ in dumps))
    if args.spef:
        environment.update(POWER_NETLIST=str(args.netlist), POWER_SPEF=str(args.spef))
    else:
        environment.update(POWER_DEF=str(args.placed_def), POWER_RC=str(args.rc))
    reports = [args.work / f"power_{window}.rpt" for window in WINDOWS]
    for report in reports + [args.work / f"power_{window}_instances.rpt" for window in WINDOWS] + [args.work / "cells.txt"]:
        report.unlink(missing_ok=True)
    log = args.work / "power.log"
    start = time.monotonic()
    with log.open("w") as output:
        try:
            result = subprocess.run([*shlex.split(args.power), str(POWER_SCRIPT)], env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except (FileNotFoundError, subprocess.TimeoutExpired) as error:
            raise PowerError(f"the power run did not finish: {error}") from error
    if result.returncode != 0:
        raise PowerError(f"the power run exited with {result.returncode}, see {log}")
    print(f"power analysis: {time.monotonic() - start:.1f} s, log {log}")
    return reports


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle window against the load window.")
    parser.add_argument("--max-pct", type=float, default=15.0)
    parser.add_argument("--min-dump-pct", type=float, default=95.0)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="simulate the workload on a netlist, then analyse both windows")
    run.add_argument("--netlist", type=pathlib.Path, required=True)
    run.add_argument("--def", dest="placed_def", type=pathlib.Path, help="the placed design, for estimated wires")
    run.add_argument("--lefs", type=pathlib.Path, nargs="+", required=True)
    run.add_argument("--rc", type=pathlib.Path, help="the kit's layer resistance and capacitance script")
    run.add_argument("--spef", type=pathlib.Path, help="extracted parasitics of a routed netlist")
    run.add_argument("--libs", type=pathlib.Path, nargs="+", required=True)
    run.add_argument("--sdc", type=pathlib.Path, required=True)
    run.add_argument("--cells", type=pathlib.Path, required=True, help="the kit's cell model folder")
    run.add_argument("--macros", type=pathlib.Path, nargs="+", required=True)
    run.add_argument("--bench", type=pathlib.Path, nargs="+", required=True)
    run.add_argument("--period-ns", type=float, default=1.0)
    run.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {args}")
    run.add_argument("--power", required=True, help="OpenROAD command that runs a script")
    run.add_argument("--work", type=pathlib.Path, required=True)
    run.add_argument("--timeout", type=int, default=600)

    compare = commands.add_parser("judge", help="compare two power reports")
    compare.add_argument("--load", type=pathlib.Path, required=True)
    compare.add_argument("--idle", type=pathlib.Path, required=True)
    compare.add_argument("--cell-list", type=pathlib.Path, help="instances and masters, to split the power by group")
    compare.add_argument("--netlist", type=pathlib.Path)
    compare.add_argument("--lefs", type=pathlib.Path, nargs="+")
    compare.add_argument("--load-instances", type=pathlib.Path)
    compare.add_argument("--idle-instances", type=pathlib.Path)
    args = parser.parse_args()
    if args.command == "run":
        args.cell_list = args.work / "cells.txt"
        args.load_instances = args.work / "power_load_instances.rpt"
        args.idle_instances = args.work / "power_idle_instances.rpt"
    split = [args.cell_list, args.netlist, args.lefs, args.load_instances, args.idle_instances]
    if any(split) and not all(split):
        parser.error("splitting by group needs --cell-list, --netlist, --lefs, --load-instances and --idle-instances")

    try:
        if args.command == "run":
            corner = corner_of(args.libs)
            load_report, idle_report = run_power(args)
            print(f"corner: {corner}, from the standard-cell Liberty files")
        else:
            load_report, idle_report = args.load, args.idle
        failures = judge(load_report, idle_report, args.max_pct, args.min_dump_pct)
        if all(split):
            failures += judge_groups(args.cell_list, args.netlist, args.lefs, args.idle_instances, args.load_instances,
                                     idle_report)
    except (PowerError, simulation.SimulationError) as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1
    for failure in failures:
        print(f"IDLE POWER FAIL: {failure}")
    if failures:
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
