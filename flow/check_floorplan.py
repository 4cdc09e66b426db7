import argparse
import re
import sys
from collections import defaultdict

# TARGETS OF THE SPECIFICATION
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT_RANGE = (1.0, 1.3)
HALO_UM = 2.0
BANK_PIN_HALO_UM = 2.0
EDGE_HALO_UM = 2.0
MIN_ROW_UM = 14.0
PAIR_CHANNEL_UM = 26.0
EAST_CHANNEL_UM = 18.0
CHANNEL_DENSITY = None

# The compact derivative starts at 62%, keeps 1 um on the banks' pin faces
# and none on the core edge, and holds each channel to a density in place of
# the pair channel width of 1.1.
LEVELS = {
    "fld": {},
    "fld_compact": {"UTILIZATION": 0.62, "BANK_PIN_HALO_UM": 1.0, "EDGE_HALO_UM": 0.0,
                    "PAIR_CHANNEL_UM": 23.0, "CHANNEL_DENSITY": 66.0},
}
SYMMETRY_UM = 1.0
CORE_CHAINS = 20
MAX_CHAIN_FLOPS = 700
RESET_SYNC_FLOPS = 4
SIGNAL_TOP_LAYER = 7
MESH_LAYERS = {"M8", "M9"}
BANK_ORIENT = ["MY", "R0", "MY", "R0", "R180", "MX", "R180", "MX"]
QUEUE_ORIENT = {"rsp": "R0", "home": "MY", "snp": "MY", "dat": "R0"}
QUEUE_MACROS = {"rsp": 2, "home": 2, "snp": 2, "dat": 3}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
BANK_NAME = re.compile(r"^gen_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$")
QUEUE_NAME = re.compile(r"^u_(rsp|home|snp|dat)_queue\.gen_sram\[(\d+)\]\.u_sram\.u_macro$")
RESET_SYNC_NAME = re.compile(r"^u_(core|ring)_reset_sync[./]")


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                macros[site] = {"size": (float(words[1]), float(words[3])), "class": "SITE", "pins": {}}
            elif site is not None and words[0] == "END":
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


# DEF
class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.row_sites = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.signal_layers = set()
        self.blockages = []
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    self.die = [number / self.units for number in numbers[:4]]
                elif words[0] == "ROW":
                    x, y = float(words[3]) / self.units, float(words[4]) / self.units
                    count_x = int(words[7])
                    step_x = float(words[11]) / self.units
                    self.row_sites.append((words[2], x, y, x + count_x * step_x))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            getattr(self, "take_" + section.lower())(statement)
            statement = []

    def take_components(self, words):
        name, master = unescape(words[1]), words[2]
        component = {"master": master, "source": None, "status": None, "at": None, "orient": "R0", "halo": None}
        for index, word in enumerate(words):
            if word == "SOURCE":
                component["source"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["at"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                component["orient"] = DEF_ORIENT[words[index + 5]]
            elif word == "HALO":
                component["halo"] = [float(value) / self.units for value in words[index + 1:index + 5]]
        self.components[name] = component

    def take_pins(self, words):
        name = unescape(words[1])
        pin = {"layers": [], "at": None, "special": "SPECIAL" in words, "direction": None, "rect": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                if pin["rect"] is None:
                    pin["rect"] = [float(words[index + offset]) / self.units for offset in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["at"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        self.pins[name] = pin

    def take_nets(self, words):
        name = unescape(words[1])
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                self.signal_layers.add(words[index + 1])
        self.nets[name] = terminals

    def take_specialnets(self, words):
        name = unescape(words[1])
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                if layer_number(words[index + 1]) is not None:
                    self.special_layers[name].add(words[index + 1])

    def take_blockages(self, words):
        if words[1] == "PLACEMENT" and "RECT" in words:
            index = words.index("RECT")
            box = [float(words[index + offset]) / self.units for offset in (2, 3, 6, 7)]
            self.blockages.append(("SOFT" in words, box))


# GEOMETRY
def bbox(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def grow(box, margins):
    left, bottom, right, top = margins
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            words = value.split()
            settings[match.group(1)] = words if len(words) > 1 else value
    return settings


def read_pin_order(path):
    order = defaultdict(list)
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        edge, port = words
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
        if bus:
            name, msb, lsb = bus.group(1), int(bus.group(2)), int(bus.group(3))
            order[edge].extend(f"{name}[{bit}]" for bit in range(msb, lsb - 1, -1))
        else:
            order[edge].append(port)
    return order


def macros_of(design, lef):
    return {name: component for name, component in design.components.items()
            if lef.get(component["master"], {}).get("class", "").startswith("BLOCK")}


def core_of(design):
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


# CHECKS
def check_outline(design, lef, settings, context):
    failures = []
    if float(settings["utilization"]) != UTILIZATION:
        failures.append(f"settings: utilization {settings['utilization']}, the specification's is {UTILIZATION}")
    if (float(settings["aspect_min"]), float(settings["aspect_max"])) != ASPECT_RANGE:
        failures.append(f"settings: aspect range {settings['aspect_min']} to {settings['aspect_max']}, the specification's is {ASPECT_RANGE}")
    if not ASPECT_RANGE[0] <= float(settings["aspect_ratio"]) <= ASPECT_RANGE[1]:
        failures.append(f"settings: aspect ratio {settings['aspect_ratio']} outside {ASPECT_RANGE}")

    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"core {width:.1f} x {height:.1f} um has aspect {aspect:.3f}, outside {ASPECT_RANGE}")

    # Cells from the netlist count at their synthesized size: a scan flop
    # counts as its plain twin, and taps and repair buffers are left out.
    # Fill and decap cells of a routed layout count in neither figure.
    start_area = 0.0
    placed_area = 0.0
    for component in design.components.values():
        master = component["master"]
        if lef[master]["class"] == "CORE SPACER":
            continue
        width_um, height_um = lef[master]["size"]
        area = width_um * height_um
        placed_area += area
        if component["source"] is None:
            plain = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", master)
            width_um, height_um = lef.get(plain, lef[master])["size"]
            start_area += width_um * height_um
    core_area = width * height
    utilization = start_area / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {utilization:.3f}, outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    context.append(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    context.append(f"starting utilization {utilization:.3f}, placed {placed_area / core_area:.3f}")
    return failures


def check_keepouts(design, lef, settings, context):
    failures = []
    if float(settings["halo"]) < HALO_UM:
        failures.append(f"settings: halo {settings['halo']} um under {HALO_UM}")
    if float(settings["min_row"]) < MIN_ROW_UM:
        failures.append(f"settings: min_row {settings['min_row']} um under {MIN_ROW_UM}")
    core = core_of(design)
    keepouts = []
    for name, component in macros_of(design, lef).items():
        box = bbox(component, lef)
        halo = component["halo"]
        needed = [HALO_UM] * 4
        bank = BANK_NAME.match(name)
        if bank:
            needed[2 if component["orient"] in ("MY", "R180") else 0] = BANK_PIN_HALO_UM
        for side, (edge, core_edge) in enumerate(zip(box, core)):
            if abs(edge - core_edge) < 1e-6:
                needed[side] = EDGE_HALO_UM
        if halo is None or any(have < need - 1e-6 for have, need in zip(halo, needed)):
            failures.append(f"{name}: halo {halo}, under {needed} um")
            halo = needed
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append(f"{name}: outside the core")
        keepouts.append((name, box, grow(box, halo)))
    for index, (name, box, _) in enumerate(keepouts):
        for other, other_box, _ in keepouts[index + 1:]:
            if overlap(box, other_box):
                failures.append(f"{name} overlaps {other}")
    for row in design.rows:
        if row[2] - row[0] < MIN_ROW_UM - 1e-6:
            failures.append(f"row at ({row[0]:.2f}, {row[1]:.2f}) is {row[2] - row[0]:.2f} um long, under {MIN_ROW_UM}")
        for name, _, keepout in keepouts:
            if overlap(row, keepout):
                failures.append(f"row at ({row[0]:.2f}, {row[1]:.2f}) enters the halo of {name}")
    intruders = 0
    for cell_name, component in design.components.items():
        if component["at"] is None or lef[component["master"]]["class"].startswith("BLOCK"):
            continue
        cell = bbox(component, lef)
        for name, _, keepout in keepouts:
            if overlap(cell, keepout):
                intruders += 1
                if intruders <= 10:
                    failures.append(f"{cell_name} lies in the halo of {name}")
    if intruders > 10:
        failures.append(f"{intruders - 10} more cells lie in macro halos")
    soft = [box for is_soft, box in design.blockages if is_soft]
    banks = bank_boxes(design, lef)
    for pair in range(4):
        if 2 * pair not in banks or 2 * pair + 1 not in banks:
            continue
        west, east = banks[2 * pair], banks[2 * pair + 1]
        for y in (west[1], west[3]):
            mouth = [box for box in soft if box[0] >= west[2] - 1e-6 and box[2] <= east[0] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6]
            if not mouth:
                failures.append(f"pair {2 * pair},{2 * pair + 1}: no soft blockage in the channel mouth at y {y:.2f}")
    context.append(f"{len(keepouts)} macros, {len(design.rows)} rows, {len(soft)} soft blockages")
    return failures


def check_pins(design, lef, settings, context, pin_order):
    failures = []
    die = design.die
    listed = set()
    for edge, ports in pin_order.items():
        positions = []
        for port in ports:
            listed.add(port)
            pin = design.pins.get(port)
            if pin is None or pin["at"] is None:
                failures.append(f"{port}: not placed")
                continue
            x, y = pin["at"]
            distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
            side = min(distances, key=distances.get)
            if side != edge or distances[side] > 1.0:
                failures.append(f"{port}: on the {side} edge, expected {edge}")
            if not set(pin["layers"]) <= EDGE_LAYERS[edge]:
                failures.append(f"{port}: on {' '.join(pin['layers'])}, expected {' or '.join(sorted(EDGE_LAYERS[edge]))}")
            positions.append(-y if edge in ("west", "east") else x)
        if positions != sorted(positions):
            failures.append(f"{edge} edge: pins are not in the stated order")
        context.append(f"{edge}: {len(ports)} pins")
    for name, pin in design.pins.items():
        if not pin["special"] and name not in listed:
            failures.append(f"{name}: port in no edge's pin order")
    return failures


def bank_boxes(design, lef):
    banks = {}
    for name, component in macros_of(design, lef).items():
        match = BANK_NAME.match(name)
        if match:
            banks[int(match.group(1))] = bbox(component, lef)
    return banks


def pin_edge(box, orient):
    return box[2] if orient in ("MY", "R180") else box[0]


def check_macros(design, lef, settings, context):
    failures = []
    if settings["bank_orient"] != BANK_ORIENT:
        failures.append(f"settings: bank orientations {settings['bank_orient']}, planned {BANK_ORIENT}")
    planned_queues = [word for pair in QUEUE_ORIENT.items() for word in pair]
    if settings["queue_orient"] != planned_queues:
        failures.append(f"settings: queue orientations {settings['queue_orient']}, planned {planned_queues}")
    banks = {}
    queues = defaultdict(dict)
    for name, component in macros_of(design, lef).items():
        bank = BANK_NAME.match(name)
        queue = QUEUE_NAME.match(name)
        if bank:
            banks[int(bank.group(1))] = (component["orient"], bbox(component, lef))
        elif queue:
            queues[queue.group(1)][int(queue.group(2))] = (component["orient"], bbox(component, lef))
        else:
            failures.append(f"{name}: a macro outside the plan")
    if sorted(banks) != list(range(8)):
        return failures + [f"tracking banks found: {sorted(banks)}"]
    for queue, count in QUEUE_MACROS.items():
        if sorted(queues[queue]) != list(range(count)):
            return failures + [f"{queue} queue macros found: {sorted(queues[queue])}"]

    # banks
    array = (min(box[0] for _, box in banks.values()), min(box[1] for _, box in banks.values()),
             max(box[2] for _, box in banks.values()), max(box[3] for _, box in banks.values()))
    centre = ((array[0] + array[2]) / 2, (array[1] + array[3]) / 2)
    channel_centres = []
    for bank, (orient, box) in banks.items():
        if orient != BANK_ORIENT[bank]:
            failures.append(f"bank {bank}: {orient}, planned {BANK_ORIENT[bank]}")
        north = bank < 4
        west = bank % 4 < 2
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if (y > centre[1]) != north or (x < centre[0]) != west:
            failures.append(f"bank {bank}: in the wrong quadrant of the bank array")
    for pair in range(4):
        (west_orient, west), (east_orient, east) = banks[2 * pair], banks[2 * pair + 1]
        channel = east[0] - west[2]
        if channel < PAIR_CHANNEL_UM - 0.5:
            failures.append(f"pair {2 * pair},{2 * pair + 1}: channel {channel:.2f} um, under {PAIR_CHANNEL_UM}")
        middle = (west[2] + east[0]) / 2
        reach = [abs(pin_edge(west, west_orient) - middle), abs(pin_edge(east, east_orient) - middle)]
        if abs(reach[0] - reach[1]) > SYMMETRY_UM or max(reach) > channel / 2 + 1e-6:
            failures.append(f"pair {2 * pair},{2 * pair + 1}: pins do not face the channel")
        channel_centres.append((middle, west[3] if pair >= 2 else west[1]))
    distances = [abs(x - centre[0]) + abs(y - centre[1]) for x, y in channel_centres]
    if max(distances) - min(distances) > SYMMETRY_UM:
        failures.append(f"pair channels lie {min(distances):.2f} to {max(distances):.2f} um from the crossbar point")

    # queues
    for queue, macros in queues.items():
        for index, (orient, box) in macros.items():
            if orient != QUEUE_ORIENT[queue]:
                failures.append(f"{queue} queue {index}: {orient}, planned {QUEUE_ORIENT[queue]}")
            if queue == "rsp":
                if box[2] > centre[0] or box[1] < banks[4][1][3] or box[3] > banks[0][1][1]:
                    failures.append(f"rsp queue {index}: not in the west half of the central channel")
            elif box[0] < array[2]:
                failures.append(f"{queue} queue {index}: not in the east band")
    west_column = max(box[2] for queue in ("home", "snp") for _, box in queues[queue].values())
    east_column = min(box[0] for _, box in queues["dat"].values())
    if east_column - west_column < EAST_CHANNEL_UM - 1e-6:
        failures.append(f"east channel {east_column - west_column:.2f} um, under {EAST_CHANNEL_UM}")
    context.append(f"crossbar point ({centre[0]:.2f}, {centre[1]:.2f}), pair channels {min(distances):.2f} um from it")
    return failures


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def box_area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


def free_row_area(design, window, keepouts):
    total = 0.0
    for row in design.rows:
        segment = clip(row, window)
        if box_area(segment) <= 0:
            continue
        # Rows stop short of the halos, so this cut is normally empty.
        blocked = sorted((max(box[0], segment[0]), min(box[2], segment[2])) for box in keepouts
                         if overlap(segment, box))
        covered = 0.0
        reach = segment[0]
        for start, end in blocked:
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        total += (segment[2] - segment[0] - covered) * (segment[3] - segment[1])
    return total


def channels_of(design, lef):
    """Pair, central and east channels, found from the macro placement."""
    banks = bank_boxes(design, lef)
    if sorted(banks) != list(range(8)):
        return None, f"tracking banks found: {sorted(banks)}"
    channels = []
    for pair in range(4):
        west, east = banks[2 * pair], banks[2 * pair + 1]
        channels.append((f"pair {2 * pair},{2 * pair + 1}",
                         (west[2], min(west[1], east[1]), east[0], max(west[3], east[3]))))
    north = [banks[bank] for bank in range(4)]
    south = [banks[bank] for bank in range(4, 8)]
    channels.append(("central", (min(box[0] for box in north + south), max(box[3] for box in south),
                                 max(box[2] for box in north + south), min(box[1] for box in north))))
    east_band = defaultdict(list)
    for name, component in macros_of(design, lef).items():
        queue = QUEUE_NAME.match(name)
        if queue and queue.group(1) != "rsp":
            east_band["dat" if queue.group(1) == "dat" else "column"].append(bbox(component, lef))
    if not east_band["column"] or not east_band["dat"]:
        return channels, "east band: no home, snoop or data queue macros"
    boxes = east_band["column"] + east_band["dat"]
    channels.append(("east", (max(box[2] for box in east_band["column"]), min(box[1] for box in boxes),
                              min(box[0] for box in east_band["dat"]), max(box[3] for box in boxes))))
    return channels, None


def check_density(design, lef, settings, context):
    failures = []
    channels, problem = channels_of(design, lef)
    if channels is None:
        return [problem]
    if problem:
        failures.append(problem)
    keepouts = [grow(bbox(component, lef), component["halo"] or [0.0] * 4)
                for component in macros_of(design, lef).values()]
    cells = []
    for component in design.components.values():
        kind = lef[component["master"]]["class"]
        if component["at"] is not None and not kind.startswith("BLOCK") and kind != "CORE SPACER":
            cells.append(bbox(component, lef))

    if CHANNEL_DENSITY is None:
        context.append("cell area over free row area, fill and decap cells left out, no limit set")
    else:
        context.append(f"cell area over free row area, fill and decap cells left out, at most {CHANNEL_DENSITY:g}% a channel")
    context.append(("region", "size (um)", "cells", "cell um2", "row um2", "density"))
    for name, window in [("core", core_of(design))] + channels:
        rows = free_row_area(design, window, keepouts)
        inside = [clip(cell, window) for cell in cells]
        cell_area = sum(box_area(box) for box in inside)
        count = sum(box_area(box) > 0 for box in inside)
        size = f"{window[2] - window[0]:.2f} x {window[3] - window[1]:.2f}"
        if window[2] <= window[0] or window[3] <= window[1]:
            failures.append(f"{name}: the channel is empty ({size} um)")
        elif rows <= 0:
            failures.append(f"{name}: no free rows in {size} um, {cell_area:.1f} um2 of cells")
        else:
            context.append((name, size, str(count), f"{cell_area:.1f}", f"{rows:.1f}", f"{100 * cell_area / rows:.1f}%"))
            if CHANNEL_DENSITY is not None and name != "core" and 100 * cell_area / rows > CHANNEL_DENSITY:
                failures.append(f"{name}: density {100 * cell_area / rows:.1f}%, above {CHANNEL_DENSITY:g}%")
    return failures


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        for net, terminals in design.nets.items():
            for component, pin in terminals:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)

    def master(self, component):
        return self.design.components[component]["master"]

    def direction(self, component, pin):
        return self.lef.get(self.master(component), {}).get("pins", {}).get(pin)

    def inputs(self, component):
        pins = self.lef[self.master(component)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def trace_back(self, component, pin, through_gates=False):
        net = self.net_of.get((component, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source = self.driver[net]
            if source[0] == "PIN":
                return source
            master = self.master(source[0])
            inputs = self.inputs(source[0])
            if through_gates and master.startswith("ICG"):
                net = self.net_of.get((source[0], "CLK"))
            elif len(inputs) == 1 and re.match(r"^(BUF|HB|INV|CKINV)", master):
                net = self.net_of.get((source[0], inputs[0]))
            else:
                return source
        return None

    def source_flops(self, component, pin, limit=256):
        nets = [self.net_of.get((component, pin))]
        seen = set()
        flops = []
        while nets and len(seen) < limit:
            net = nets.pop()
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or source[0] in seen:
                continue
            seen.add(source[0])
            master = self.master(source[0])
            pins = self.lef[master]["pins"]
            if "CLK" in pins and not master.startswith("ICG"):
                flops.append(source[0])
            elif not self.lef[master]["class"].startswith("BLOCK"):
                nets.extend(self.net_of.get((source[0], name)) for name in self.inputs(source[0]))
        return flops

    def reaches_port(self, component, pin, port):
        frontier = [self.net_of.get((component, pin))]
        for _ in range(16):
            following = []
            for net in frontier:
                for load, load_pin in self.design.nets.get(net, []):
                    if load == "PIN" and load_pin == port:
                        return True
                    if load != "PIN" and re.match(r"^(BUF|HB|INV|CKINV)", self.master(load)) and self.direction(load, load_pin) == "INPUT":
                        following.append(self.net_of.get((load, "Y")))
                    # The scan-out gate passes the chain while scan_en is high.
                    if load != "PIN" and load.startswith("scan_out_gate") and load_pin == "A":
                        following.append(self.net_of.get((load, "Y")))
            frontier = following
        return False


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"name": words[1], "domain": words[2], "in": words[3], "out": words[4], "length": int(words[5]), "members": []})
        else:
            chains[-1]["members"].append(words[0])
    return chains


def check_chains(design, lef, settings, context, chains):
    failures = []
    netlist = Netlist(design, lef)
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    domain = {}
    for name in scan_flops:
        source = netlist.trace_back(name, "CLK", through_gates=True)
        domain[name] = source[1] if source and source[0] == "PIN" else None

    reset_flops = [name for name in design.components if RESET_SYNC_NAME.match(name) and re.match(r"^(DFF|SDF)", design.components[name]["master"])]
    if len(reset_flops) != RESET_SYNC_FLOPS:
        failures.append(f"{len(reset_flops)} reset synchronizer flops, expected {RESET_SYNC_FLOPS}")

    seen = set()
    core_chains = [chain for chain in chains if chain["domain"] == "clk"]
    ring_chains = [chain for chain in chains if chain["domain"] == "ring_clk"]
    if len(core_chains) != CORE_CHAINS or len(ring_chains) != 1 or len(chains) != CORE_CHAINS + 1:
        failures.append(f"{len(core_chains)} core and {len(ring_chains)} ring chains, expected {CORE_CHAINS} and 1")
    expected_ports = {(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(CORE_CHAINS)} | {("scan_ring_in", "scan_ring_out")}
    if {(chain["in"], chain["out"]) for chain in chains} != expected_ports:
        failures.append("chains do not use exactly the scan ports scan_in/scan_out[19:0] and scan_ring_in/out")
    for chain in chains:
        members = chain["members"]
        label = f"chain {chain['name']}"
        if len(members) != chain["length"] or not members:
            failures.append(f"{label}: {len(members)} flops listed, header says {chain['length']}")
            continue
        if chain["domain"] == "clk" and len(members) > MAX_CHAIN_FLOPS:
            failures.append(f"{label}: {len(members)} flops, over {MAX_CHAIN_FLOPS}")
        for position, member in enumerate(members):
            if member not in scan_flops:
                failures.append(f"{label}: {member} is not a scan flop of the design")
                continue
            if member in seen:
                failures.append(f"{label}: {member} is in two chains")
            seen.add(member)
            if RESET_SYNC_NAME.match(member):
                failures.append(f"{label}: holds reset synchronizer flop {member}")
            if domain[member] != chain["domain"]:
                failures.append(f"{label}: {member} is clocked from {domain[member]}, the chain from {chain['domain']}")
            expected = ("PIN", chain["in"]) if position == 0 else (members[position - 1], "QN")
            if netlist.trace_back(member, "SI") != expected:
                failures.append(f"{label}: scan input of {member} does not come from {expected[1] if position == 0 else members[position - 1]}")
            enable = netlist.trace_back(member, "SE")
            if enable != ("PIN", "scan_en"):
                failures.append(f"{label}: SE of {member} is not driven from scan_en")
        last = members[-1]
        if last in scan_flops:
            if not netlist.reaches_port(last, "QN", chain["out"]):
                failures.append(f"{label}: {last} does not drive {chain['out']}")
            if any(domain.get(source, domain[last]) != domain[last] for source in netlist.source_flops(last, "D")):
                failures.append(f"{label}: ends on {last}, which captures data from the other clock domain")
    missing = scan_flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    for name, component in design.components.items():
        if component["master"].startswith("ICG") and netlist.trace_back(name, "SE") != ("PIN", "scan_en"):
            failures.append(f"clock gate {name}: test enable is not driven from scan_en")
    lengths = [len(chain["members"]) for chain in core_chains]
    if lengths:
        context.append(f"{len(core_chains)} core chains of {min(lengths)} to {max(lengths)} flops, ring chain of {sum(len(chain['members']) for chain in ring_chains)}")
    return failures


def check_layers(design, lef, settings, context):
    failures = []
    signal_top = layer_number(settings["signal_layers"].split("-")[1])
    if signal_top > SIGNAL_TOP_LAYER:
        failures.append(f"settings: signals routed up to M{signal_top}, above M{SIGNAL_TOP_LAYER}")
    if set(settings["mesh_layers"]) != MESH_LAYERS:
        failures.append(f"settings: mesh on {settings['mesh_layers']}, planned {sorted(MESH_LAYERS)}")
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if not pin["special"] and layer_number(layer) > SIGNAL_TOP_LAYER:
                failures.append(f"{name}: signal pin on {layer}")
    for layer in design.signal_layers:
        if layer_number(layer) is not None and layer_number(layer) > SIGNAL_TOP_LAYER:
            failures.append(f"signal wires on {layer}")
    for net, layers in design.special_layers.items():
        if net not in ("VDD", "VSS"):
            failures.append(f"special net {net} is not a supply")
    for net in ("VDD", "VSS"):
        if not MESH_LAYERS <= design.special_layers.get(net, set()):
            failures.append(f"{net} has no mesh on {' and '.join(sorted(MESH_LAYERS))}")
    context.append("supply layers " + " ".join(sorted(design.special_layers.get("VDD", set()), key=layer_number)))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--settings", nargs="+", required=True, help="floorplan settings, later files override")
    parser.add_argument("--level", default="fld", choices=sorted(LEVELS))
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--only", help="comma-separated checks: outline,keepouts,pins,macros,chains,layers,density")
    arguments = parser.parse_args()

    globals().update(LEVELS[arguments.level])
    lef = read_lef(arguments.lef)
    design = Design(arguments.def_file)
    design.rows = [(x, y, x_end, y + lef[site]["size"][1]) for site, x, y, x_end in design.row_sites]
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    checks = {
        "outline": lambda context: check_outline(design, lef, settings, context),
        "keepouts": lambda context: check_keepouts(design, lef, settings, context),
        "pins": lambda context: check_pins(design, lef, settings, context, read_pin_order(arguments.pin_order)),
        "macros": lambda context: check_macros(design, lef, settings, context),
        "chains": lambda context: check_chains(design, lef, settings, context, read_chains(arguments.chains)),
        "layers": lambda context: check_layers(design, lef, settings, context),
        "density": lambda context: check_density(design, lef, settings, context),
    }
    selected = arguments.only.split(",") if arguments.only else list(checks)
    if "chains" in selected and not arguments.chains:
        parser.error("the chain check needs --chains")

    failed = 0
    for name in selected:
        context = []
        failures = checks[name](context)
        print(f"{'FAIL' if failures else 'PASS'} {name}: {'; '.join(item for item in context if isinstance(item, str))}")
        # Tables come as rows of cells.
        table = [item for item in context if isinstance(item, tuple)]
        widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))] if table else []
        for row in table:
            print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        for failure in failures[:40]:
            print(f"  {failure}")
        if len(failures) > 40:
            print(f"  and {len(failures) - 40} more")
        failed += bool(failures)
    print(f"{len(selected) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
