import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import NetlistError, port_bits, read_netlist

# The floorplan check's LEF reader serves here too (pin directions and classes).
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from check_floorplan import read_lef as read_lef_pins  # noqa: E402

INSTANCE_ROW = re.compile(r"^\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+(\S+)\s*$")
INSTANCE_HEADER = re.compile(r"^\s*(Internal\s|Power\s|-+$)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
UNIT = re.compile(r"^([A-Za-z_]\w*)(\[\d+\])?\.")

# NAMED GROUPS
# The first rule that matches an instance name gives its group. The clock
# tree and scan cells are named by the layout flow, the rest by the RTL.
NAME_RULES = [
    (re.compile(r"^(clkbuf_|clkload)\w*ring_clk$"), "clock tree, ring_clk"),
    (re.compile(r"^(clkbuf_|clkload|clock_root_buffer|macro_clock_buffer)"), "clock tree, clk"),
    (re.compile(r"^u_(core|ring)_reset_sync\."), "reset synchronizers"),
    (re.compile(r"(^|\.)u_\w*gate\.u_icg$"), "region clock gates"),
    (re.compile(r"^clockgate\$"), "register clock gates"),
    (re.compile(r"^(scan_enable_buffer|scan_out_gate)"), "scan enable and scan outputs"),
    (re.compile(r"^u_ring\."), "ring unit"),
    (re.compile(r"^input\d+$"), "input ports"),
    (re.compile(r"^output\d+$"), "output ports"),
]
ENABLES = "region gate enables"
UNCLAIMED = "no hierarchy name, no load"
PHYSICAL = "taps and fill"


class GroupError(Exception):
    pass


def read_cell_list(path):
    """Instance name and master of every cell in the timing database."""
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise GroupError(f"{path}:{number}: cannot read '{line}'")
        cells[words[0].replace("\\", "")] = words[1]
    if not cells:
        raise GroupError(f"{path}: no cells")
    return cells


def read_instance_report(path):
    """Total power of every instance in W, from report_power -instances."""
    power = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = INSTANCE_ROW.match(line)
        if match:
            power[match.group(5).replace("\\", "")] = float(match.group(4))
        elif line.strip() and not INSTANCE_HEADER.match(line):
            raise GroupError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not power:
        raise GroupError(f"{path}: no instance rows")
    return power


def name_group(name):
    for rule, group in NAME_RULES:
        if rule.search(name):
            return group
    unit = UNIT.match(name)
    return unit.group(1) if unit else None


# GROUPING
def group_instances(netlist_path, cells, lef):
    """Gives every cell a group. Cells without a hierarchy name go to the
    group of the first named load that they reach through logic, with the
    region gates' enables searched first."""
    try:
        netlist = read_netlist(netlist_path)
    except (OSError, NetlistError) as error:
        raise GroupError(str(error)) from error

    groups = {}
    for name, master in cells.items():
        kind = lef.get(master, {}).get("class")
        if kind is None:
            raise GroupError(f"{name}: no LEF for {master}")
        if kind.startswith("BLOCK"):
            groups[name] = "macros"
        elif kind in ("CORE WELLTAP", "CORE SPACER"):
            groups[name] = PHYSICAL
        elif name not in netlist.instances:
            raise GroupError(f"{name}: in the timing database, not in {netlist_path}")
        else:
            groups[name] = name_group(name)

    alias = {}
    for left, right in netlist.assigns:
        alias[left] = right
    driver = {}
    inputs = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if name not in cells:
            raise GroupError(f"{name}: in {netlist_path}, not in the timing database")
        directions = lef[master]["pins"]
        for pin, nets in pins.items():
            # A bus pin of a macro is listed bit by bit in its LEF.
            direction = directions.get(pin, directions.get(f"{pin}[0]"))
            if direction is None:
                raise GroupError(f"{name}: {master} has no pin {pin} in the LEF")
            for net in nets:
                net = alias.get(net, net)
                if direction == "OUTPUT":
                    driver[net] = name
                else:
                    inputs[name].append(net)

    def claim(nets, group):
        stack = list(nets)
        while stack:
            source = driver.get(stack.pop())
            if source is None or groups[source] is not None or SEQUENTIAL.match(cells[source]):
                continue
            groups[source] = group
            stack.extend(inputs[source])

    for name, group in sorted(groups.items()):
        if group == "region clock gates":
            claim([alias.get(net, net) for net in netlist.instances[name][1].get("ENA", [])], ENABLES)
    order = {"ring unit": 0, "reset synchronizers": 1}
    loads = [name for name, group in groups.items() if group not in (None, PHYSICAL)]
    for name in sorted(loads, key=lambda name: (order.get(groups[name], 2), name)):
        claim(inputs[name], name_group(name) if groups[name] == "macros" else groups[name])
    outputs = [alias.get(bit, bit) for port, (direction, _) in netlist.ports.items() if direction == "output"
               for bit in port_bits(netlist, port)]
    claim(outputs, "output ports")
    return {name: group or UNCLAIMED for name, group in groups.items()}


def breakdown(groups, idle, load):
    """Idle and load power of each group in mW, largest idle figure first."""
    for window, power in (("idle", idle), ("load", load)):
        missing = set(groups) ^ set(power)
        if missing:
            raise GroupError(f"the {window} instance report and the cell list differ, for example at {sorted(missing)[0]}")
    table = defaultdict(lambda: [0, 0.0, 0.0])
    for name, group in groups.items():
        if group == "macros":
            continue
        table[group][0] += 1
        table[group][1] += 1e3 * idle[name]
        table[group][2] += 1e3 * load[name]
    return sorted(((group, *figures) for group, figures in table.items()), key=lambda row: -row[2])
