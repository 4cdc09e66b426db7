#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import simulation
from netlist import NetlistError, cell_base, port_bits, read_cell_pins, read_netlist

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "scan_shift_tb.sv"
EXTRA_CYCLES = 64
CORE_PORTS = [f"scan_out[{index}]" for index in range(20)]
LINE = re.compile(r"^(CORE|RING) (\d+) IN ([01xzXZ]+) OUT ([01xzXZ]+)$")


class Chain:
    def __init__(self, name, clock, scan_in, scan_out, length):
        self.name = name
        self.clock = clock
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.members = []
        self.inverters = 0


# CHAIN LIST
def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 6 or not words[5].isdigit():
                raise NetlistError(f"{path}:{number}: expected 'chain NAME CLOCK SCAN_IN SCAN_OUT LENGTH'")
            chains.append(Chain(words[1], words[2], words[3], words[4], int(words[5])))
        elif not chains or len(words) != 1:
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        else:
            chains[-1].members.append(words[0])
    if not chains:
        raise NetlistError(f"{path}: no chain")
    for chain in chains:
        if len(chain.members) != chain.length:
            raise NetlistError(f"{path}: chain {chain.name} lists {len(chain.members)} flops under a length of {chain.length}")
    return chains


# STRUCTURE
# Each link of a chain is traced back through buffers and inverters, which a
# later repair may add, and through the scan-out gate. The inverters are
# counted with the flops.
def trace_chains(netlist, cell_pins, chains):
    errors = []
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        directions = cell_pins.get(cell_base(cell), (None, {}))[1]
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    aliases = dict(netlist.assigns)
    inputs = {bit for port, (direction, _) in netlist.ports.items() if direction == "input"
              for bit in port_bits(netlist, port)}

    def source(net):
        inverters = 0
        for _ in range(64):
            if net in aliases:
                net = aliases[net]
            elif net in inputs:
                return net, inverters
            elif net in drivers:
                instance, pin = drivers[net]
                base = cell_base(netlist.instances[instance][0])
                # The scan-out gate passes its data pin while scan_en is high.
                if base.startswith("AND2") and instance.startswith("scan_out_gate"):
                    net = netlist.instances[instance][1]["A"][0]
                    continue
                if not re.match(r"(BUF|HB\d|INV)", base):
                    return f"{instance}/{pin}", inverters
                inverters += base.startswith("INV")
                net = netlist.instances[instance][1]["A"][0]
            else:
                return f"undriven net {net}", inverters
        return f"a loop at {net}", inverters

    listed = set()
    for chain in chains:
        expected = chain.scan_in
        for position, member in enumerate(chain.members):
            if member not in netlist.instances:
                errors.append(f"{chain.name}: flop {position} ({member}) is not in the netlist")
                expected = None
                continue
            listed.add(member)
            cell, pins = netlist.instances[member]
            if not cell_base(cell).startswith("SDF") or "SI" not in pins:
                errors.append(f"{chain.name}: flop {position} ({member}) is a {cell}, not a scan flop")
                expected = None
                continue
            found, inverters = source(pins["SI"][0])
            chain.inverters += inverters
            if expected is not None and found != expected:
                errors.append(f"{chain.name}: flop {position} ({member}) shifts from {found}, not from {expected}")
            expected = f"{member}/QN"
        if chain.scan_out not in drivers and chain.scan_out not in aliases:
            errors.append(f"{chain.name}: {chain.scan_out} is not an output of the netlist")
            continue
        found, inverters = source(chain.scan_out)
        chain.inverters += inverters
        if expected is not None and found != expected:
            errors.append(f"{chain.name}: {chain.scan_out} is driven from {found}, not from {expected}")

    unlisted = [name for name, (cell, _) in netlist.instances.items()
                if cell_base(cell).startswith("SDF") and name not in listed]
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")
    outputs = set(port_bits(netlist, "scan_out")) | {"scan_ring_out"}
    missing = sorted(outputs - {chain.scan_out for chain in chains})
    if missing:
        errors.append(f"no chain ends on {', '.join(missing)}")
    return errors


# SIMULATION
def read_shift_log(text):
    cycles = {"CORE": [], "RING": []}
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if match:
            domain, step, bits_in, bits_out = match.groups()
            if int(step) != len(cycles[domain]):
                raise NetlistError(f"shift log: {domain} line {step} out of order")
            cycles[domain].append((bits_in.lower(), bits_out.lower()))
    if "SHIFT END" not in text:
        raise NetlistError("shift log: the simulation did not reach its end")
    return cycles


def port_column(chain):
    if chain.clock == "clk" and chain.scan_out in CORE_PORTS:
        index = CORE_PORTS.index(chain.scan_out)
        if chain.scan_in != f"scan_in[{index}]":
            return None
        return "CORE", 19 - index
    if chain.clock == "ring_clk" and (chain.scan_in, chain.scan_out) == ("scan_ring_in", "scan_ring_out"):
        return "RING", 0
    return None


def judge_chain(chain, cycles):
    column = port_column(chain)
    if column is None:
        return f"{chain.name}: the bench has no {chain.scan_in} to {chain.scan_out} chain on {chain.clock}"
    domain, bit = column
    shifted_in = [line[0][bit] for line in cycles[domain]]
    shifted_out = [line[1][bit] for line in cycles[domain]]
    if "z" in shifted_out:
        return f"{chain.name}: {chain.scan_out} floats at cycle {shifted_out.index('z')}"
    known = [step for step, value in enumerate(shifted_out) if value in "01"]
    if not known:
        return f"{chain.name}: {chain.scan_out} stays unknown for {len(shifted_out)} cycles"
    depth = known[0]
    if depth != chain.length:
        return (f"{chain.name}: {chain.scan_out} is known after {depth} edges, "
                f"the chain file gives {chain.length} flops")
    late_unknown = [step for step in range(depth, len(shifted_out)) if shifted_out[step] not in "01"]
    if late_unknown:
        return f"{chain.name}: {chain.scan_out} unknown again at cycle {late_unknown[0]}"
    inverted = (chain.length + chain.inverters) % 2
    wrong = [step for step in range(depth, len(shifted_out))
             if shifted_in[step - depth] not in "01"
             or int(shifted_out[step]) != int(shifted_in[step - depth]) ^ inverted]
    if wrong:
        compared = len(shifted_out) - depth
        return (f"{chain.name}: {len(wrong)} of {compared} bits on {chain.scan_out} differ from "
                f"{chain.scan_in} {depth} cycles earlier with {chain.length + chain.inverters} inversions, "
                f"first at cycle {wrong[0]}")
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a netlist.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="the kit's cell model folder")
    parser.add_argument("--macros", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        library = simulation.cell_library(args.cells, args.work)
        netlist = read_netlist(args.netlist)
        errors = trace_chains(netlist, read_cell_pins(simulation.model_files(args.cells)), chains)
        for chain in chains:
            print(f"chain {chain.name}: {chain.length} flops and {chain.inverters} inverters "
                  f"from {chain.scan_in} to {chain.scan_out} on {chain.clock}")

        core = max([chain.length for chain in chains if chain.clock == "clk"], default=0)
        ring = max([chain.length for chain in chains if chain.clock == "ring_clk"], default=0)
        plusargs = [f"+core_cycles={core + EXTRA_CYCLES}", f"+ring_cycles={ring + EXTRA_CYCLES}"]
        text, seconds = simulation.run(args.simulate, [*library, *args.macros, args.netlist, BENCH],
                                       "scan_shift_tb", plusargs, args.work, "scan_shift", args.timeout)
        print(f"shift simulation: {seconds:.1f} s, log {args.work / 'scan_shift.log'}")
        cycles = read_shift_log(text)
        flushed = 0
        for chain in chains:
            error = judge_chain(chain, cycles)
            if error:
                errors.append(error)
            else:
                flushed += 1
    except (NetlistError, simulation.SimulationError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_chains_flushed {flushed}")
    print(f"FIGURE scan_flops {sum(chain.length for chain in chains)}")
    for error in errors:
        print(f"SCAN SHIFT FAIL: {error}")
    if errors:
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
