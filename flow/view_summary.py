#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from bisect import bisect_right
from pathlib import Path

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "setup_violations", "hold_violations")
INTERFACES = ("west", "east", "south", "north", "ring", "scan", "reset")
CORNERS = ("SS", "TT", "FF")


# LIBERTY
def block(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start:at + 1]
    raise ValueError("unbalanced braces")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = block(text, match.start())
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        found[match.group(1)] = list(zip(variables, indices))
    return found


def interpolate(axes, values, point):
    if not axes:
        return values[0]
    (name, index), rest = axes[0], axes[1:]
    at = min(max(bisect_right(index, point[name]) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    share = (point[name] - low) / (high - low)
    width = len(values) // len(index)
    below = interpolate(rest, values[at * width:(at + 1) * width], point)
    above = interpolate(rest, values[(at + 1) * width:(at + 2) * width], point)
    return below + share * (above - below)


def pin_body(text, pin):
    start = re.search(rf'\bpin\("{re.escape(pin)}"\)', text)
    if not start:
        raise ValueError(f"no pin {pin}")
    return block(text, start.start())


def arcs(text, tables, pin, timing_type, point, related="clk"):
    body = pin_body(text, pin)
    found = {"early": [], "late": []}
    for match in re.finditer(r"timing\(\)", body):
        group = block(body, match.start())
        if f"timing_type : {timing_type};" not in group or f'related_pin : "{related}";' not in group:
            continue
        side = "early" if "sdf_cond" in group else "late"
        for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", group):
            content = block(group, table.start())
            values = [float(value) for row in re.findall(r'"([^"]*)"', content) for value in row.split(",")]
            found[side].append(interpolate(tables.get(table.group(2), []), values, point))
    if not found["late"]:
        raise ValueError(f"no {timing_type} arc from {related} to {pin}")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for part in iter(lambda: stream.read(1 << 20), b""):
            digest.update(part)
    return digest.hexdigest()


# SAME LAYOUT
# The sessions time this layout's netlist with the sign-off run's parasitics,
# so that run must have read this layout's DEF.
def layout_failures(report, report_path, def_file):
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if os.path.normpath(def_file) in layouts:
        digest = layouts[os.path.normpath(def_file)]
    elif len(layouts) == 1:
        digest, = layouts.values()
    else:
        return [f"the parasitics belong to another layout: {report_path} names {', '.join(sorted(layouts)) or 'no DEF'}, "
                f"not {def_file}"]
    if sha256(def_file) != digest:
        return [f"the parasitics belong to another layout: the sign-off run read another DEF than {def_file}"]
    return []


def liberty_rows(mode, paths, output_pin, input_pin, slew, load):
    rows = []
    failures = []
    late_outputs = []
    point = {"input_net_transition": slew, "related_pin_transition": slew,
             "constrained_pin_transition": slew, "total_output_net_capacitance": load}
    for corner, path in zip(CORNERS, paths):
        try:
            text = Path(path).read_text()
            tables = templates(text)
            output = arcs(text, tables, output_pin, "rising_edge", point)
            setup = arcs(text, tables, input_pin, "setup_rising", point)
            hold = arcs(text, tables, input_pin, "hold_rising", point)
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")
            continue
        early = min(output["early"] or output["late"])
        late = max(output["late"])
        late_outputs.append((corner, late))
        rows.append(f"{mode:<6} {corner:<6}  {early:6.1f} to {late:6.1f}  {max(setup['early'] + setup['late']):7.1f}"
                    f"  {max(hold['early'] + hold['late']):7.1f}")
    for (faster, fast), (slower, slow) in zip(late_outputs[1:], late_outputs):
        if fast >= slow:
            failures.append(f"{output_pin}: clock-to-output {fast:.1f} ps at {faster}, "
                            f"not below {slow:.1f} ps at {slower}")
    return rows, failures


# SAME PARASITICS
# Each timing session measures clock-to-output at a few outputs as a view
# models it, so a view of other parasitics or of another corner shows. The
# views count the block's own wire at an output into the output's
# capacitance and index their tables by the whole net, so the load is the
# port's plus that.
def arc_rows(runs, views, tolerance):
    rows = []
    failures = []
    loaded = {}
    for figures in runs:
        mode, corner = figures["mode"], figures["corner"]
        path = views.get((mode, corner))
        if path is None:
            continue
        try:
            if path not in loaded:
                text = Path(path).read_text()
                loaded[path] = (text, templates(text))
            text, tables = loaded[path]
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")
            continue
        for port, clock, slew, load, early, late in figures["arcs"]:
            try:
                own = re.search(r"\bcapacitance : ([\d.]+);", pin_body(text, port))
                if not own:
                    raise ValueError(f"no capacitance at {port}")
                point = {"input_net_transition": float(slew), "related_pin_transition": float(slew),
                         "total_output_net_capacitance": float(load) + float(own.group(1))}
                found = arcs(text, tables, port, "rising_edge", point, clock)
            except ValueError as error:
                failures.append(f"{path}: {error}, which the timing session {mode} {corner} times")
                continue
            view = {"early": min(found["early"] or found["late"]), "late": max(found["late"])}
            session = {"early": float(early), "late": float(late)}
            for side in ("early", "late"):
                if abs(view[side] - session[side]) > tolerance:
                    failures.append(f"{path}: {port} clock-to-output {view[side]:.1f} ps {side}, {session[side]:.1f} ps "
                                    f"in the timing session {mode} {corner}, apart by more than {tolerance:g} ps")
            rows.append(f"{mode:<6} {corner:<6}  {port:<16}" + "".join(
                f"  {view[side]:6.1f}  {session[side]:7.1f}  {view[side] - session[side]:+10.1f}" for side in ("early", "late")))
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--shift-liberty", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--output-pin", default="e_home_valid")
    parser.add_argument("--input-pin", default="w_valid")
    parser.add_argument("--shift-output-pin", default="scan_out[0]")
    parser.add_argument("--shift-input-pin", default="scan_in[0]")
    parser.add_argument("--slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=4.0)
    # The sessions drive the clock port through the constraints' driving cell,
    # where the views take an ideal edge, and that alone puts the views up to
    # 3 ps late.
    parser.add_argument("--arc-tolerance", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = []

    # TIMING OF EACH MODE AND CORNER
    runs = []
    for path in args.timing:
        figures = {"arcs": []}
        for line in Path(path).read_text().splitlines():
            key, *values = line.split("\t")
            if key == "clock_to_output" and len(values) == 6:
                figures["arcs"].append(values)
            else:
                figures[key] = values[0] if len(values) == 1 else values
        missing = [key for key in ("mode", "corner", "spef", "unannotated") + FIGURES if key not in figures]
        missing += [] if figures["arcs"] else ["clock_to_output"]
        missing += [f"port_{name}" for name in INTERFACES if f"port_{name}" not in figures]
        if missing:
            failures.append(f"{path}: no {', '.join(missing)}")
            continue
        if figures["unannotated"] != "0":
            failures.append(f"{path}: {figures['unannotated']} loaded drivers without parasitics")
        runs.append(figures)
    # SIGN-OFF FIGURES
    # Quoted beside ours, with the difference, since sign-off times the
    # netlist that it writes from the DEF.
    quoted = {}
    report = json.loads(Path(args.report).read_text())
    failures += layout_failures(report, args.report, args.def_file)
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        found = re.match(r"(setup|output_setup|recovery|hold|output_hold|removal)/(\w+)/(\w+)$", item["name"])
        slack = re.match(r"(-?[\d.]+) ns", item["text"])
        if found and slack:
            side = "setup" if found.group(1) in ("setup", "output_setup", "recovery") else "hold"
            key = (found.group(2), found.group(3), side)
            quoted[key] = min(quoted.get(key, float("inf")), float(slack.group(1)) * 1000)
    for figures in runs:
        for side in ("setup", "hold"):
            key = (figures["mode"], figures["corner"], side)
            if key not in quoted:
                failures.append(f"{args.report}: no {side} slack for {figures['mode']} at {figures['corner']}")
            figures[f"signoff_{side}"] = f"{quoted.get(key, float('nan')):.1f}"
            # Both columns are rounded to 0.1 ps, and so is their difference.
            ours = figures["setup_wns" if side == "setup" else "hold_wns"]
            difference = float("nan")
            if key in quoted and ours != "none":
                difference = round(float(ours) - round(quoted[key], 1), 1) + 0.0
            figures[f"difference_{side}"] = f"{difference:+.1f}"

    order = {corner: at for at, corner in enumerate(CORNERS)}
    runs.sort(key=lambda figures: (figures["mode"], order.get(figures["corner"], 9)))
    # PARASITICS
    # A session that read other parasitics than sign-off's own at its corner
    # is marked, since its difference then includes that of the two
    # extractions. The hand-off's copies count as sign-off's.
    signoff_dir = Path(args.report).resolve().parent / "parasitics"
    extraction = {}
    digests = {}
    for figures in runs:
        spef = Path(figures["spef"])
        theirs = signoff_dir / f"{figures['corner']}.spef"
        extraction[figures["corner"]] = spef
        for one in (spef, theirs):
            if one not in digests:
                digests[one] = sha256(one) if one.is_file() else None
        if digests[spef] is None or digests[spef] != digests[theirs]:
            figures["note"] = "*"

    lines = ["TIMING OF THE ROUTED BLOCK",
             "Slack in ps, from fld_top.v, one mode and corner per session, with the parasitics",
             *(f"  {corner}: {spef}" for corner, spef in sorted(extraction.items(), key=lambda item: CORNERS.index(item[0]))),
             f"beside the slack of the sign-off run {args.report}.",
             "The difference is ours less sign-off's.", "",
             "mode   corner  setup_WNS  sign-off  difference  setup_TNS  hold_WNS  sign-off  difference"
             "  setup_violations  hold_violations"]
    for figures in runs:
        lines.append(f"{figures['mode']:<6} {figures['corner']:<6}  {figures['setup_wns']:>9}  {figures['signoff_setup']:>8}"
                     f"  {figures['difference_setup']:>10}  {figures['setup_tns']:>9}  {figures['hold_wns']:>8}"
                     f"  {figures['signoff_hold']:>8}  {figures['difference_hold']:>10}"
                     f"  {figures['setup_violations']:>16}  {figures['hold_violations']:>15}{figures.get('note', '')}")
    if any("note" in figures for figures in runs):
        lines.append(f"* Timed with other parasitics than sign-off's own in {signoff_dir}, so the difference includes "
                     "that of the two extractions.")
    apart = [f"{figures['mode']} {figures['corner']}" for figures in runs
             if any(abs(float(figures[f"difference_{side}"])) > 0.1 for side in ("setup", "hold"))]
    if apart:
        lines.append(f"Apart from sign-off by more than the rounding of 0.1 ps: {', '.join(apart)}.")
    else:
        lines.append("Every difference is within the rounding of 0.1 ps.")
    lines += ["", "WORST SLACK AT THE PORTS",
              "Paths from the inputs and to the outputs of each interface; - has no such ports, none no timed path.", "",
              "mode   corner  interface  setup_in  setup_out  hold_in  hold_out"]
    for figures in runs:
        for name in INTERFACES:
            setup_in, setup_out, hold_in, hold_out = figures[f"port_{name}"]
            lines.append(f"{figures['mode']:<6} {figures['corner']:<6}  {name:<9}  {setup_in:>8}  {setup_out:>9}"
                         f"  {hold_in:>7}  {hold_out:>8}")

    # LIBERTY VIEWS
    # A fast view with the slow corner's clock-to-output would hide hold
    # misses at the top, so the views of each mode must order by corner.
    lines += ["", "LIBERTY VIEWS",
              f"Clock-to-output (early to late) and setup and hold, in ps, of {args.output_pin} and {args.input_pin}",
              f"in the functional views and of {args.shift_output_pin} and {args.shift_input_pin} in the shift views,",
              f"at a clock and data transition of {args.slew:g} ps and a load of {args.load:g} fF.", "",
              "mode   corner  clock_to_output    setup     hold"]
    for mode, paths, output_pin, input_pin in (
            ("func", args.liberty, args.output_pin, args.input_pin),
            ("shift", args.shift_liberty, args.shift_output_pin, args.shift_input_pin)):
        rows, wrong = liberty_rows(mode, paths, output_pin, input_pin, args.slew, args.load)
        lines += rows
        failures += wrong

    views = {(mode, corner): path for mode, paths in (("func", args.liberty), ("shift", args.shift_liberty))
             for corner, path in zip(CORNERS, paths)}
    rows, wrong = arc_rows(runs, views, args.arc_tolerance)
    lines += ["", "VIEWS AGAINST THE TIMING SESSIONS",
              "Clock-to-output in ps, early and late, of each view and of the session of its mode and corner, without",
              "derates, at the session's clock slew and load. The difference is the view's less the session's,",
              f"and at most {args.arc_tolerance:g} ps.", "",
              "mode   corner  output            early  session  difference    late  session  difference"]
    lines += rows
    failures += wrong

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    Path(args.out).write_text("\n".join(lines) + "\n")
    worst = min(runs, key=lambda figures: float(figures["setup_wns"]))
    print(f"timing: {len(runs)} sessions, worst setup {worst['setup_wns']} ps ({worst['mode']} {worst['corner']})")


if __name__ == "__main__":
    main()
