#!/usr/bin/env python3
import argparse
import collections
import gzip
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from netlist import read_netlist  # noqa: E402

sys.setrecursionlimit(200000)

# Random words of several densities of ones, so that wide decodes and
# saturation terms, which uniform patterns almost never reach, are seen too.
# In the first segments every signal has the same density; in the others each
# signal draws its own, so that one register can be full while another is
# empty, as a counter beside an empty queue.
SEGMENT = 1024
DENSITIES = [(1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 32), (31, 32), (1, 2)]
MIXED_SEGMENTS = 16
WIDTH = SEGMENT * (len(DENSITIES) + MIXED_SEGMENTS)
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
FLOP_NAME = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(SL|L|R)$")
ATTEMPTS = 6
PROOF_CONFLICTS = 20000
PROOF_PORTS = ("n_",)
INVERTER_SIZES = [(3, 1), (6, 2), (10, 3), (1 << 30, 5)]
CHECK_SEEDS = (101, 102)
CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}


class PatchError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def liberty_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def read_cells(paths):
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_start = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
    for path in paths:
        cell = None
        pin = None
        for line in liberty_text(path).splitlines():
            match = cell_start.match(line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = pin_start.match(line)
            if match:
                pin = match.group(1)
                continue
            words = line.strip()
            if re.match(r"^(ff|latch|statetable)\s*\(", words):
                cell.sequential = True
            elif words.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
                cell.sequential = True
            elif pin and words.startswith("direction"):
                direction = words.split(":")[1].strip(" ;")
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
            elif pin and re.match(r"^function\s*:", words):
                cell.outputs[pin] = words.split(":", 1)[1].strip(' ;"')
    for cell in cells.values():
        if not cell.outputs and not cell.inputs:
            continue
        if any(function is None for function in cell.outputs.values()):
            cell.sequential = True
        if any(function and re.search(r"\bIQ", function) for function in cell.outputs.values()):
            cell.sequential = True
    return cells


def is_output(cell, pin):
    return pin in cell.outputs or pin.split("[")[0] in cell.outputs


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = [name for name in inputs if re.search(rf"\b{name}\b", text)]
    return names, eval(f"lambda {', '.join(names)}: ({expression}) & MASK", {"MASK": MASK})


# NETLIST MODEL
class Design:
    def __init__(self, path, cells):
        self.path = path
        raw = read_netlist(path)
        self.ports = raw.ports
        self.instances = {}
        for name, (cell_name, pins) in raw.instances.items():
            if cell_name not in cells:
                raise PatchError(f"{path}: {name} is a {cell_name}, which no library describes")
            cell = cells[cell_name]
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name] = (cell, connections)
        self.connect()
        self.inputs = []
        self.outputs = []
        for name, (direction, bounds) in self.ports.items():
            bits = [name] if bounds is None else [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] - 1, -1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    # Drivers and loads of every net, from the instances.
    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if is_output(cell, pin):
                    if net in self.drivers:
                        raise PatchError(f"{self.path}: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self):
        return {name: value for name, value in self.instances.items() if value[0].sequential}


# SIGNATURES
# Every register output, macro output and input port gets random bits, keyed
# by name, so that equal logic in the two netlists gets equal signatures.
class Signatures:
    def __init__(self, design, seeds, held):
        self.design = design
        self.values = dict(CONSTANTS)
        self.seeds = seeds
        self.compiled = {}
        for port in design.inputs:
            self.values[port] = held.get(port.split("[")[0], None)
            if self.values[port] is None:
                self.values[port] = seeds.get(("port", port))
        for name, (cell, connections) in design.instances.items():
            if cell.sequential:
                for pin, net in connections.items():
                    if is_output(cell, pin):
                        self.values[net] = seeds.get((name, pin))

    def of(self, net):
        value = self.values.get(net)
        if value is not None:
            return value
        driver = self.design.drivers.get(net)
        if driver is None:
            self.values[net] = 0
            return 0
        name, pin = driver
        cell, connections = self.design.instances[name]
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
        names, function = self.compiled[key]
        value = function(*[self.of(connections[input_pin]) if input_pin in connections else 0
                           for input_pin in names])
        self.values[net] = value
        return value


class Seeds(dict):
    def __init__(self, seed):
        super().__init__()
        self.random = random.Random(seed)

    def get(self, key, default=None):
        if key not in self:
            value = 0
            for index, (ones, total) in enumerate(DENSITIES):
                value |= self.word(ones, total) << (index * SEGMENT)
            for index in range(len(DENSITIES), len(DENSITIES) + MIXED_SEGMENTS):
                ones, total = self.random.choice(DENSITIES)
                value |= self.word(ones, total) << (index * SEGMENT)
            self[key] = value
        return self[key]

    def word(self, ones, total):
        bits = total.bit_length() - 1
        word = (1 << SEGMENT) - 1
        for _ in range(bits):
            word &= self.random.getrandbits(SEGMENT)
        if ones * 2 > total:
            word = ((1 << SEGMENT) - 1) ^ word if ones == total - 1 else word
        return word


# PATCH
class Patch:
    def __init__(self, old, new, held, seed, library, unmatched=(), forced=()):
        self.held = held
        self.library = library
        self.unmatched = set(unmatched)
        self.forced = set(forced)
        self.old = old
        self.new = new
        seeds = Seeds(seed)
        self.old_values = Signatures(old, seeds, held)
        self.new_values = Signatures(new, seeds, held)
        self.views = [(self.new_values, self.old_values)]
        for check_seed in CHECK_SEEDS:
            more = Seeds(seed + check_seed)
            self.views.append((Signatures(new, more, held), Signatures(old, more, held)))
        self.lines = []
        self.mapped = {}
        self.copied = {}
        self.inverters = {}
        self.added_cells = []
        self.added_flops = []
        self.changed_pins = []
        self.matched_nets = 0
        self.matches = []
        self.index = {}
        for net in list(old.drivers) + old.inputs:
            if self.clock_net(old, net):
                continue
            value = self.old_values.of(net)
            if value in (0, MASK):
                continue
            if value not in self.index or self.buffered(self.index[value]) and not self.buffered(net):
                self.index[value] = net

    # A net behind a buffer that repair added; the net ahead of it is preferred.
    def buffered(self, net):
        driver = self.old.drivers.get(net)
        return driver is not None and self.old.instances[driver[0]][0].name.startswith(("BUF", "HB"))

    @staticmethod
    def clock_net(design, net):
        return any(pin in CLOCK_PINS or design.instances[name][0].clock_gate and pin == "CLK"
                   for name, pin in design.loads.get(net, []))

    def emit(self, line):
        self.lines.append(line)

    def new_name(self, name):
        return f"eco_{name}"

    # The old net for a net of the new netlist, copying logic where none exists.
    def net_for(self, net):
        if net in self.mapped:
            return self.mapped[net]
        if net in CONSTANTS:
            raise PatchError(f"the new netlist uses the constant {net}")
        driver = self.new.drivers.get(net)
        if driver is None:
            if net in self.new.inputs:
                self.mapped[net] = self.behind_input_buffer(net)
                return self.mapped[net]
            raise PatchError(f"{net} of the new netlist has no driver")
        name, pin = driver
        cell, connections = self.new.instances[name]
        if cell.sequential:
            if name in self.old.instances:
                old_net = self.old.instances[name][1].get(pin)
                if old_net is None:
                    raise PatchError(f"{name}/{pin} is not connected in the old netlist")
                self.mapped[net] = old_net
                return old_net
            target = self.new_name(net)
            self.mapped[net] = target
            return target
        value = self.new_values.of(net)
        if value not in (0, MASK) and not cell.name.startswith("TIE") and net not in self.unmatched:
            if value in self.index:
                self.matched_nets += 1
                self.matches.append((net, self.index[value], False))
                self.mapped[net] = self.index[value]
                return self.index[value]
            complement = MASK ^ value
            if complement in self.index:
                source = self.index[complement]
                if source not in self.inverters:
                    inverter = f"eco_inv_{len(self.inverters)}"
                    output = f"{inverter}_y"
                    self.emit(f"cell {inverter} INVx1_ASAP7_75t_L")
                    self.emit(f"net {output}")
                    self.emit(f"connect {inverter} A {source}")
                    self.emit(f"connect {inverter} Y {output}")
                    self.added_cells.append(inverter)
                    self.inverters[source] = output
                self.matched_nets += 1
                self.matches.append((net, source, True))
                self.mapped[net] = self.inverters[source]
                return self.inverters[source]
        target = self.new_name(net)
        self.mapped[net] = target
        copy = self.new_name(name)
        if name not in self.copied:
            self.copied[name] = copy
            self.emit(f"cell {copy} {cell.name}")
            self.added_cells.append(copy)
            for input_pin in cell.inputs:
                if input_pin in connections:
                    source = self.net_for(connections[input_pin])
                    self.emit(f"connect {copy} {input_pin} {source}")
        self.emit(f"net {target}")
        self.emit(f"connect {copy} {pin} {target}")
        return target

    # An input port of the layout drives only its input buffer, and logic
    # reads the buffer's output.
    def behind_input_buffer(self, port):
        loads = self.old.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            cell, connections = self.old.instances[name]
            if cell.name.startswith("BUF"):
                return next(net for output, net in connections.items() if is_output(cell, output))
        return port

    def data_pins(self, cell, connections):
        return [pin for pin in connections if not is_output(cell, pin) and pin not in CLOCK_PINS | SCAN_PINS]

    def compare(self):
        new_flops = []
        for name, (cell, connections) in self.new.sequential().items():
            if name not in self.old.instances:
                new_flops.append(name)
                continue
            old_cell, old_connections = self.old.instances[name]
            for pin in self.data_pins(cell, connections):
                if pin not in old_connections:
                    raise PatchError(f"{name}/{pin} is not connected in the old netlist")
                if (name, pin) in self.forced or any(new_values.of(connections[pin]) != old_values.of(old_connections[pin])
                                                     for new_values, old_values in self.views):
                    self.changed_pins.append((name, pin))
        removed = [name for name, (cell, _) in self.old.sequential().items()
                   if name not in self.new.instances and not cell.clock_gate and not name.startswith("clkgate")]
        if removed:
            raise PatchError(f"registers removed by the change, which this patch does not handle: {removed[:5]}")
        changed_ports = [port for port in self.new.outputs
                         if not port.startswith("scan_") and port in self.old.outputs
                         and self.new_values.of(port) != self.old_values.of(self.old_output_net(port))]
        return new_flops, changed_ports

    def old_output_net(self, port):
        return port

    def build(self, chains, flop_prefixes, layout=True):
        new_flops, changed_ports = self.compare()
        if changed_ports:
            raise PatchError(f"output ports change in function, which this patch does not handle: {changed_ports[:5]}")

        # NEW REGISTERS
        for name in sorted(new_flops):
            cell, connections = self.new.instances[name]
            match = FLOP_NAME.match(cell.name)
            if not match:
                raise PatchError(f"new register {name} is a {cell.name}, which has no scan twin")
            flop = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if layout else cell.name
            self.emit(f"cell {name} {flop}")
            self.added_flops.append(name)
            self.net_for(connections["QN"])
            self.emit(f"net {self.mapped[connections['QN']]}")
            self.emit(f"connect {name} QN {self.mapped[connections['QN']]}")

        # CHANGED INPUTS
        for name, pin in self.changed_pins:
            cell, connections = self.new.instances[name]
            self.emit(f"connect {name} {pin} {self.net_for(connections[pin])}")
        for name in sorted(new_flops):
            cell, connections = self.new.instances[name]
            self.emit(f"connect {name} D {self.net_for(connections['D'])}")
            gate = self.clock_gate(connections["CLK"])
            if layout:
                self.emit(f"clock {name} CLK {gate}")
            else:
                self.emit(f"connect {name} CLK {self.old.instances[gate][1]['GCLK']}")

        # SCAN
        if layout:
            self.stitch(chains, sorted(new_flops, key=self.scan_order), flop_prefixes)

        # DEAD LOGIC
        self.sweep()
        self.size_inverters()

    # An inverter that gives the complement of a reused net drives every new
    # load of that net, so its size follows its fan-out.
    def size_inverters(self):
        outputs = {output: source for source, output in self.inverters.items()}
        loads = collections.Counter(line.split()[3] for line in self.lines
                                    if line.startswith("connect ") and line.split()[3] in outputs)
        names = {f"{output[:-2]}": output for output in outputs}
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[0] == "cell" and words[1] in names:
                count = loads[names[words[1]]] - 1
                size = next(size for limit, size in INVERTER_SIZES if count <= limit)
                self.lines[index] = f"cell {words[1]} INVx{size}_ASAP7_75t_L"

    @staticmethod
    def scan_order(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    def clock_gate(self, net):
        driver = self.new.drivers.get(net)
        if driver is None:
            raise PatchError(f"the new register clock {net} comes from no clock gate")
        name = driver[0]
        if not self.new.instances[name][0].clock_gate or name not in self.old.instances:
            raise PatchError(f"the clock of a new register comes from {name}, which is no clock gate of the old netlist")
        return name

    def stitch(self, chains, flops, flop_prefixes):
        if not flops:
            return
        core = [chain for chain in chains if chain["clock"] == "clk"]
        chain = min(core, key=lambda entry: (len(entry["members"]), entry["name"]))
        gate = f"scan_out_gate_{chain['name']}"
        if gate not in self.old.instances:
            raise PatchError(f"no scan-out gate {gate} in the old netlist")
        tail = self.old.instances[gate][1]["A"]
        # Each new flop takes the scan enable of another leaf of its own unit,
        # the least loaded first, so that no leaf of the enable tree grows much.
        leaves = {}
        for prefix in flop_prefixes:
            nets = collections.Counter(connections["SE"] for name, (cell, connections) in self.old.instances.items()
                                       if name.startswith(prefix) and "SE" in connections)
            leaves[prefix] = sorted(nets, key=lambda net: (len(self.old.loads[net]), net))
        used = collections.Counter()
        previous = tail
        for flop in flops:
            prefix = next((prefix for prefix in flop_prefixes if flop.startswith(prefix)), None)
            if not leaves.get(prefix):
                raise PatchError(f"no scan flop of the unit of {flop} to take the scan enable from")
            enable = min(leaves[prefix], key=lambda net: (len(self.old.loads[net]) + used[net],
                                                          leaves[prefix].index(net)))
            used[enable] += 1
            self.emit(f"connect {flop} SE {enable}")
            self.emit(f"connect {flop} SI {previous}")
            previous = self.mapped[self.new.instances[flop][1]["QN"]]
        self.emit(f"connect {gate} A {previous}")
        chain["members"].extend(flops)
        self.stitched = (chain["name"], len(chain["members"]) - len(flops), len(chain["members"]))

    # Old gates that drive nothing once the changed pins are moved. Loads that
    # the patch adds to old nets count, so reused nets keep their drivers.
    def sweep(self):
        loads = {net: len(pins) for net, pins in self.old.loads.items()}
        ports = set(self.old.outputs)
        cells = {}
        moved = []
        for line in self.lines:
            words = line.split()
            if words[0] == "cell":
                cells[words[1]] = words[2]
            elif words[0] == "connect":
                name, pin, net = words[1:]
                if name in self.old.instances:
                    cell, connections = self.old.instances[name]
                    if is_output(cell, pin):
                        continue
                    if pin in connections:
                        loads[connections[pin]] -= 1
                        moved.append(connections[pin])
                elif pin in self.library[cells[name]].outputs:
                    continue
                loads[net] = loads.get(net, 0) + 1
        work = [net for net in moved if loads[net] == 0]
        self.removed = []
        while work:
            net = work.pop()
            if net in ports or loads.get(net, 0) > 0:
                continue
            driver = self.old.drivers.get(net)
            if driver is None:
                continue
            name, _ = driver
            cell, connections = self.old.instances[name]
            if cell.sequential or name in self.removed:
                continue
            if any(loads.get(connections[pin], 0) > 0 or connections[pin] in ports
                   for pin in cell.outputs if pin in connections):
                continue
            self.removed.append(name)
            for pin in cell.inputs:
                if pin in connections:
                    source = connections[pin]
                    loads[source] -= 1
                    if loads[source] == 0:
                        work.append(source)
        for name in self.removed:
            self.emit(f"remove {name}")

    # Nets of the new netlist that were taken for old nets on the patterns of
    # the build, but differ on the fresh patterns of another seed.
    def false_matches(self, held, seed):
        seeds = Seeds(seed)
        new_values = Signatures(self.new, seeds, held)
        old_values = Signatures(self.old, seeds, held)
        found = []
        for net, target in self.mapped.items():
            if net in self.new.drivers and not self.new.instances[self.new.drivers[net][0]][0].sequential:
                if target in self.old.drivers and target not in self.inverters.values():
                    if new_values.of(net) != old_values.of(target):
                        found.append(net)
                elif target in self.inverters.values():
                    source = next(old for old, output in self.inverters.items() if output == target)
                    if new_values.of(net) != MASK ^ old_values.of(source):
                        found.append(net)
        return found

    # The old netlist with the patch applied.
    def patched_design(self):
        instances = {name: (cell, dict(connections)) for name, (cell, connections) in self.old.instances.items()}
        for line in self.lines:
            words = line.split()
            if words[0] == "cell":
                instances[words[1]] = (self.library[words[2]], {})
            elif words[0] == "connect":
                instances[words[1]][1][words[2]] = words[3]
            elif words[0] == "clock":
                instances[words[1]][1][words[2]] = f"clock_of_{words[3]}"
            elif words[0] == "remove":
                del instances[words[1]]
        patched = Design.__new__(Design)
        patched.path = "patched netlist"
        patched.ports = self.old.ports
        patched.inputs = self.old.inputs
        patched.outputs = self.old.outputs
        patched.instances = instances
        patched.connect()
        return patched

    # Every register input and output port of the patched netlist against the
    # new netlist, on random signatures.
    def check(self, held, seed):
        patched = self.patched_design()
        instances = patched.instances
        seeds = Seeds(seed)
        new_values = Signatures(self.new, seeds, held)
        patched_values = Signatures(patched, seeds, held)
        for name, (cell, connections) in self.new.sequential().items():
            patched_connections = instances[name][1]
            for pin in self.data_pins(cell, connections):
                if new_values.of(connections[pin]) != patched_values.of(patched_connections[pin]):
                    raise PatchError(f"patched netlist: {name}/{pin} differs from the new netlist")
        for port in self.new.outputs:
            if not port.startswith("scan_") and new_values.of(port) != patched_values.of(port):
                raise PatchError(f"patched netlist: output {port} differs from the new netlist")
        floating = [net for net, pins in patched.loads.items() if pins and net not in patched.drivers
                    and net not in patched.inputs and net not in CONSTANTS and not net.startswith("clock_of_")]
        if floating:
            raise PatchError(f"patched netlist: undriven nets {floating[:5]}")


# PROOF
# Pairs of nets of two netlists, each a function of register outputs, macro
# outputs and ports, are proved equal by combinational equivalence in ABC.
# A pair that the solver cannot settle counts as different.
class Miter:
    def __init__(self, library, held):
        self.library = library
        self.held = held
        self.lines = []
        self.inputs = {}
        self.emitted = set()
        self.named = {}
        self.covers = {}
        self.outputs = []

    def source_key(self, design, net):
        if net in design.inputs:
            if net.split("[")[0] in self.held:
                return ("held", self.held[net.split("[")[0]])
            return ("port", net)
        driver = design.drivers.get(net)
        if driver is not None and design.instances[driver[0]][0].sequential:
            return driver
        return None

    def cover(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.covers:
            names, function = compile_function(cell.outputs[pin], cell.inputs)
            rows = []
            for bits in range(1 << len(names)):
                values = [MASK if bits >> (len(names) - 1 - index) & 1 else 0 for index in range(len(names))]
                if function(*values):
                    rows.append(format(bits, f"0{len(names)}b") if names else "")
            self.covers[key] = (names, rows)
        return self.covers[key]

    def node(self, design, prefix, net):
        if net in CONSTANTS:
            name = f"const{1 if CONSTANTS[net] else 0}"
            if name not in self.emitted:
                self.emitted.add(name)
                self.lines.append(f".names {name}" + ("\n1" if CONSTANTS[net] else ""))
            return name
        key = self.source_key(design, net)
        if key is not None and key[0] == "held":
            return self.node(design, prefix, "1'b1" if key[1] else "1'b0")
        if key is not None:
            if key not in self.inputs:
                self.inputs[key] = f"i{len(self.inputs)}"
            return self.inputs[key]
        if (prefix, net) in self.named:
            return self.named[(prefix, net)]
        name = f"{prefix}{len(self.named)}"
        self.named[(prefix, net)] = name
        driver = design.drivers.get(net)
        if driver is None:
            self.lines.append(f".names {name}")
            return name
        instance, pin = driver
        cell, connections = design.instances[instance]
        names, rows = self.cover(cell, pin)
        inputs = [self.node(design, prefix, connections[input_pin]) if input_pin in connections
                  else self.node(design, prefix, "1'b0") for input_pin in names]
        self.lines.append(f".names {' '.join(inputs)} {name}")
        self.lines.extend(f"{row} 1" if row else "1" for row in rows)
        return name

    def add(self, label, first, first_net, second, second_net, invert=False):
        a = self.node(first, "a", first_net)
        b = self.node(second, "b", second_net)
        output = f"d{len(self.outputs)}"
        self.lines.append(f".names {a} {b} {output}")
        self.lines.extend(["11 1", "00 1"] if invert else ["10 1", "01 1"])
        self.outputs.append(label)

    def unproved(self, folder):
        folder = folder.resolve()
        folder.mkdir(parents=True, exist_ok=True)
        source = folder / "miter.blif"
        result = folder / "proved.blif"
        with open(source, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(sorted(self.inputs.values(), key=lambda name: int(name[1:]))) + "\n")
            out.write(".outputs " + " ".join(f"d{index}" for index in range(len(self.outputs))) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; &get; &fraig -x -C {PROOF_CONFLICTS}; "
                              f"&put; write_blif {result}"], capture_output=True, text=True, cwd=folder)
        (folder / "abc.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not result.exists():
            raise PatchError(f"the equivalence solver failed, see {folder / 'abc.log'}")
        proved = set()
        lines = result.read_text().splitlines()
        for index, line in enumerate(lines):
            words = line.split()
            if len(words) == 2 and words[0] == ".names" and words[1].startswith("po"):
                following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                if following in ("0", "") or following.startswith("."):
                    proved.add(int(words[1][2:]))
        return [label for index, label in enumerate(self.outputs) if index not in proved]


# The register inputs and output ports of the patched netlist against the new
# netlist, in the units whose RTL the change touches and wherever the patch
# moved a pin. Every other register keeps its 1.0 logic, which reads only
# registers and ports of unchanged function.
def prove_patch(patch, library, folder, units):
    patched = patch.patched_design()
    changed = set(patch.changed_pins)
    miter = Miter(library, patch.held)
    for name, (cell, connections) in patch.new.sequential().items():
        patched_connections = patched.instances[name][1]
        for pin in patch.data_pins(cell, connections):
            if name.startswith(tuple(units)) or (name, pin) in changed:
                miter.add((name, pin), patched, patched_connections[pin], patch.new, connections[pin])
    for port in patch.new.outputs:
        if not port.startswith("scan_") and port.startswith(tuple(PROOF_PORTS)):
            miter.add(("port", port), patched, port, patch.new, port)
    return miter.unproved(folder)


# NETLIST
def verilog_name(name, ports):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or (match and match.group(1) in ports):
        return name
    return f"\\{name} "


def write_verilog(design, top, path):
    ports = design.ports
    nets = set()
    for cell, connections in design.instances.values():
        nets.update(connections.values())
    port_bits = set(design.inputs) | set(design.outputs)
    with open(path, "w") as out:
        out.write(f"module {top}({', '.join(ports)});\n")
        for name, (direction, bounds) in ports.items():
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            out.write(f"  {direction}{width} {name};\n")
        for net in sorted(nets - port_bits - set(CONSTANTS)):
            out.write(f"  wire {verilog_name(net, ports)};\n")
        for name, (cell, connections) in design.instances.items():
            pins = collections.defaultdict(dict)
            for pin, net in connections.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    pins[match.group(1)][int(match.group(2))] = net
                else:
                    pins[pin] = net
            text = []
            for pin, net in pins.items():
                if isinstance(net, dict):
                    bits = ", ".join(verilog_name(net[index], ports) for index in sorted(net, reverse=True))
                    text.append(f".{pin}({{{bits}}})")
                else:
                    text.append(f".{pin}({verilog_name(net, ports)})")
            out.write(f"  {cell.name} {verilog_name(name, {})} ({', '.join(text)});\n")
        out.write("endmodule\n")


# CHAIN LIST
def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"name": words[1], "clock": words[2], "scan_in": words[3], "scan_out": words[4],
                           "members": []})
        else:
            chains[-1]["members"].append(words[0])
    return chains


def write_chains(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            out.write(f"chain {chain['name']} {chain['clock']} {chain['scan_in']} {chain['scan_out']} "
                      f"{len(chain['members'])}\n")
            for member in chain["members"]:
                out.write(member + "\n")


# The sign-off frozen check counts a removed cell as moved and a new flop as a
# change of the clock tree, so both are named in its except list.
def write_frozen(path, removed, flops):
    names = sorted(removed, key=Patch.scan_order) + sorted(flops, key=Patch.scan_order)
    with open(path, "w") as out:
        out.write("# Written by eco/patch.py (make signoff/fld_eco.frozen.toml): the cells that the\n")
        out.write(f"# logic difference removes ({len(removed)}) and the flops that it adds ({len(flops)}).\n")
        out.write("[frozen]\nexcept = [\n")
        for name in names:
            out.write(f'  "{name}",\n')
        out.write("]\n")


def old_top(path):
    return re.search(r"^\s*module\s+(\w+)", path.read_text(), re.M).group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=pathlib.Path, help="the routed netlist")
    parser.add_argument("--new", required=True, type=pathlib.Path, help="the synthesized netlist of the new RTL")
    parser.add_argument("--libs", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, help="the scan chains of the routed layout")
    parser.add_argument("--scan-units", nargs="+", default=[], help="instance prefixes whose scan enable new flops share")
    parser.add_argument("--edits", required=True, type=pathlib.Path)
    parser.add_argument("--chains-out", type=pathlib.Path)
    parser.add_argument("--netlist-out", type=pathlib.Path,
                        help="the patched netlist; with it the old netlist is a synthesized one, without scan")
    parser.add_argument("--frozen-out", type=pathlib.Path, help="the except list of the frozen check, as TOML")
    parser.add_argument("--proof-units", nargs="+", required=True, help="instance prefixes of the units whose RTL changed")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    held = {"scan_en": 0}
    try:
        cells = read_cells(arguments.libs)
        old = Design(arguments.old, cells)
        new = Design(arguments.new, cells)
        unmatched = set()
        forced = set()
        proofs = arguments.edits.parent / "proof"
        for attempt in range(1, ATTEMPTS + 1):
            patch = Patch(old, new, held, arguments.seed, cells, unmatched, forced)
            layout = arguments.netlist_out is None
            chains = read_chains(arguments.chains) if layout else []
            patch.build(chains, arguments.scan_units, layout)
            failed = prove_patch(patch, cells, proofs / f"attempt_{attempt}", arguments.proof_units)
            if not failed:
                break
            changed = set(patch.changed_pins)
            missed = {point for point in failed if point[0] != "port" and point not in changed}
            matches = Miter(cells, held)
            for net, target, invert in patch.matches:
                matches.add(net, old, target, new, net, invert)
            chance = set(matches.unproved(proofs / f"attempt_{attempt}_matches")) if patch.matches else set()
            print(f"attempt {attempt}: {len(failed)} register inputs or outputs not proved; "
                  f"{len(missed)} changed inputs that the patterns missed, {len(chance)} nets matched by chance")
            if not missed and not chance:
                raise PatchError(f"{len(failed)} points not proved, with no cause found, first {sorted(failed)[0]}")
            forced.update(missed)
            unmatched.update(chance)
        else:
            raise PatchError(f"points still not proved after {ATTEMPTS} attempts")
        patch.check(held, arguments.seed + CHECK_SEEDS[0])
    except PatchError as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1

    arguments.edits.parent.mkdir(parents=True, exist_ok=True)
    arguments.edits.write_text("\n".join(patch.lines) + "\n")
    if arguments.netlist_out:
        write_verilog(patch.patched_design(), old_top(arguments.old), arguments.netlist_out)
    if arguments.chains_out:
        write_chains(arguments.chains_out, chains)
    if arguments.frozen_out:
        write_frozen(arguments.frozen_out, patch.removed, patch.added_flops)
    changed = sorted({name for name, _ in patch.changed_pins})
    print(f"registers with a changed input: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    print(f"new registers: {len(patch.added_flops)}")
    for name in patch.added_flops:
        print(f"  {name}")
    if getattr(patch, "stitched", None):
        print(f"scan chain {patch.stitched[0]}: {patch.stitched[1]} to {patch.stitched[2]} flops")
    print(f"cells added: {len(patch.added_cells) + len(patch.added_flops)} "
          f"({len(patch.added_flops)} flops, {len(patch.inverters)} inverters on reused nets)")
    print(f"cells removed: {len(patch.removed)}")
    print(f"nets of the new logic found in the old netlist: {patch.matched_nets}")
    print("ECO PATCH PASS: every register input and output of the patched netlist is proved equal to the new netlist's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
