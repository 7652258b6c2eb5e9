#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import math
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Targets from the specification
UTILIZATION_TARGET = {"ldpc_engine": 46.0, "ldpc_edge": 54.0}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX = 12.0
M7_BAND_MAX = 25.0
M7_BAND_COUNT_MIN = 4
M7_SHARE_MIN = 1.0 / 3.0
EAST_STRIP_SHARE = 0.08
SITE_WIDTH = 0.054
TOP_CHAIN_SPREAD = 0.05
SCAN_CHAIN_PARAMETER = {
    "ldpc_engine": "ENGINE_SCAN_CHAINS",
    "ldpc_edge": "EDGE_SCAN_CHAINS",
    "ldpc_top": "TOP_SCAN_CHAINS",
}

# Pin sides per level, in the level's own frame
PIN_SIDES = {
    "ldpc_engine": {
        "east": ["fwd_*", "ret_*"],
        "south": ["load_*", "retire_*", "seq_*", "clk", "rst_n", "scan_*"],
    },
    "ldpc_edge": {
        "west": ["sm_*"],
        "east": ["dec_*", "load_*", "retire_*", "seq_*", "cfg_*", "stat_*", "clk", "rst_n", "scan_*"],
    },
    "ldpc_top": {
        "west": ["sm_*"],
        "east": ["dec_*"],
        "south": ["reg_*", "clk", "rst_n", "scan_*"],
    },
}

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        word = "PASS" if ok else "FAIL"
        print(f"check {name}: {word} ({detail})", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cell_class = ""
        self.pin_boxes = []
        self.named_pins = {}


# Size the east strip as the ECO cuts it, in whole sites rounded up
def strip_width(width):
    return math.ceil(EAST_STRIP_SHARE * width / SITE_WIDTH - 1e-9) * SITE_WIDTH


def read_lefs(paths):
    """Read sizes, classes, signal pin shapes and routing layer directions."""
    masters = {}
    layers = {}
    for path in paths:
        master = None
        layer = None
        pin_use = None
        pin_name = None
        in_pin = False
        lef_layer = None
        for raw in pathlib.Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[words[1]] = master
            elif master is None and words[0] == "LAYER" and len(words) == 2:
                lef_layer = words[1]
            elif master is None and lef_layer and words[0] == "DIRECTION":
                layers[lef_layer] = words[1]
            elif master is None and words[0] == "END" and len(words) == 2 and words[1] == lef_layer:
                lef_layer = None
            elif master is not None:
                if words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS":
                    master.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    in_pin = True
                    pin_use = "SIGNAL"
                    pin_name = words[1]
                elif in_pin and words[0] == "USE":
                    pin_use = words[1]
                elif in_pin and words[0] == "LAYER":
                    layer = words[1]
                elif in_pin and words[0] == "RECT" and pin_use == "SIGNAL":
                    master.pin_boxes.append((layer, *map(float, words[1:5])))
                    master.named_pins.setdefault(pin_name, []).append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) == 2 and in_pin:
                    in_pin = False
                elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                    master = None
    return masters, layers


# DEF

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.blockages = []


def statements(text, section):
    """Yield the statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.units = float(units.group(1))
    scale = 1.0 / design.units
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(value) * scale for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((int(x) * scale, int(y) * scale, int(count_x), int(count_y), int(step_x) * scale, int(step_y) * scale))

    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            index = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
            place = (int(words[index + 2]) * scale, int(words[index + 3]) * scale, words[index + 5], words[index])
        design.components[name] = (master, place)

    for words in statements(text, "PINS"):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports = []
        for index, word in enumerate(words):
            if word == "LAYER":
                box = tuple(int(words[i]) * scale for i in (index + 3, index + 4, index + 7, index + 8))
                ports.append([words[index + 1], box, None, net, use])
            if word in ("PLACED", "FIXED", "FIRM") and ports:
                ports[-1][2] = (int(words[index + 2]) * scale, int(words[index + 3]) * scale, words[index + 5])
        design.pins[name] = [tuple(port) for port in ports]

    for words in statements(text, "NETS"):
        name = words[1]
        connections = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] == "+":
                break
            else:
                index += 1
        design.nets[name] = connections

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for shape in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", special.group(1)):
            layer, width, x0, y0, x1, y1 = shape.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            if xs[0] == xs[1]:
                xs = [xs[0] - half, xs[1] + half]
            if ys[0] == ys[1]:
                ys = [ys[0] - half, ys[1] + half]
            design.special_shapes.append((layer, xs[0] * scale, ys[0] * scale, xs[1] * scale, ys[1] * scale))

    for words in statements(text, "BLOCKAGES"):
        if words[1] == "LAYER":
            layer = words[2]
            rect = words.index("RECT")
            box = tuple(int(words[i]) * scale for i in (rect + 2, rect + 3, rect + 6, rect + 7))
            design.blockages.append((layer, box))
    return design


def read_die(path):
    """Read the die of a DEF alone."""
    scale = None
    with open(path) as layout:
        for line in layout:
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = 1.0 / float(units.group(1))
            die = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if die and scale:
                return tuple(int(value) * scale for value in die.groups())
    raise ValueError(f"no die in {path}")


# Geometry

def placed_box(master, place):
    x, y, orientation, _ = place
    if orientation in ("N", "S", "FN", "FS"):
        return (x, y, x + master.width, y + master.height)
    return (x, y, x + master.height, y + master.width)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_side(master, orientation, boxes=None):
    """Return the side of the placed instance on which its signal pins, or the given ones, lie."""
    boxes = boxes or master.pin_boxes
    xs = [(box[1] + box[3]) / 2 for box in boxes]
    ys = [(box[2] + box[4]) / 2 for box in boxes]
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x, "east": master.width - x, "south": y, "north": master.height - y}
    side = min(distances, key=distances.get)
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"south": "north", "north": "south"}
    if orientation in ("FN", "S"):
        side = mirror_x.get(side, side)
    if orientation in ("FS", "S"):
        side = mirror_y.get(side, side)
    return side


def rows_box(design):
    boxes = [(x, y, x + count_x * step_x, y + max(count_y, 1) * (step_y or 0.27)) for x, y, count_x, count_y, step_x, step_y in design.rows]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def side_of(point, die, tolerance=0.5):
    x, y = point
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


# Flow settings

def tcl_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def package_parameter(name):
    text = (ROOT / "rtl/common/ldpc_pkg.sv").read_text()
    return int(re.search(rf"localparam int {name} = (\d+);", text).group(1))


def layer_number(name):
    return int(name.lstrip("M"))


# Scan chains

def partition_chain_lengths(master):
    """Read the chain lengths that a placed partition reported."""
    figures = ROOT / f"build/{master}/place/{master}.figures"
    for line in figures.read_text().splitlines():
        words = line.split()
        if words and words[0] == "scan_chains":
            return [int(word) for word in words[1:]]
    raise ValueError(f"no chain lengths in {figures}")


def trace_chains(design, chain_count):
    """Follow each chain from its input port through buffers and partitions to its output port.

    Each chain comes back as a list of flop names, with a partition's chain as a tuple of the
    instance, the chain number and its length.
    """
    loads = {}
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
            loads.setdefault(net, []).append(connection)

    def next_elements(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = design.components[inst][0]
            partition = re.match(r"scan_in\[(\d+)\]$", pin)
            if pin == "SI":
                found.append((inst, pin))
            elif partition and master.startswith("ldpc_"):
                found.append((inst, int(partition.group(1))))
            elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                output = net_of.get((inst, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found += next_elements(output, seen)
        return found

    chains = []
    for index in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        elements = []
        ended = False
        while net is not None:
            targets = next_elements(net, {net})
            inner = [target for target in targets if target[0] != "PIN"]
            ended = ("PIN", f"scan_out[{index}]") in targets
            if len(inner) > 1:
                return None, f"chain {index} branches at net {net}"
            if not inner or ended:
                break
            inst, pin = inner[0]
            if pin == "SI":
                if inst in elements:
                    return None, f"chain {index} loops at {inst}"
                elements.append(inst)
                net = net_of.get((inst, "QN"))
            else:
                master = design.components[inst][0]
                elements.append((inst, pin, partition_chain_lengths(master)[pin]))
                net = net_of.get((inst, f"scan_out[{pin}]"))
        if not ended:
            return None, f"chain {index} does not reach scan_out[{index}]"
        chains.append(elements)
    return chains, ""


def chain_length(chain):
    return sum(element[2] if isinstance(element, tuple) else 1 for element in chain)


# Checks

def check_top_floorplan(placed, masters, results, base_die=None):
    # A reduced outline keeps the base's frame: the centre line, the bands and the strip
    die = base_die or placed.die
    width = die[2] - die[0]
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    partitions = {name: (masters[m], place) for name, (m, place) in placed.components.items()
                  if m in ("ldpc_engine", "ldpc_edge") and place}
    engines = {name: value for name, value in partitions.items() if value[0].name == "ldpc_engine"}
    boxes = {name: placed_box(master, place) for name, (master, place) in partitions.items()}

    # Engines mirrored around the ring, ring edges to the spine, channel edges to the centre
    expected = {("west", "north"): "N", ("east", "north"): "FN", ("east", "south"): "S", ("west", "south"): "FS"}
    wrong = []
    for name, (master, place) in engines.items():
        box = boxes[name]
        quadrant = ("west" if (box[0] + box[2]) / 2 < centre_x else "east",
                    "south" if (box[1] + box[3]) / 2 < centre_y else "north")
        ring = [box for pin, pin_boxes in master.named_pins.items() if pin.startswith(("fwd_", "ret_")) for box in pin_boxes]
        load = [box for pin, pin_boxes in master.named_pins.items() if pin.startswith(("load_", "retire_")) for box in pin_boxes]
        ring_side = pin_side(master, place[2], ring)
        load_side = pin_side(master, place[2], load)
        spine_side = "east" if quadrant[0] == "west" else "west"
        channel_side = "south" if quadrant[1] == "north" else "north"
        if place[2] != expected[quadrant] or ring_side != spine_side or load_side != channel_side:
            wrong.append(f"{name} {ORIENTATIONS.get(place[2])} in the {quadrant[1]}-{quadrant[0]}, ring pins {ring_side}, load pins {load_side}")
    results.check("engine placement", len(engines) == 4 and not wrong,
                  f"{len(engines)} engines, each mirrored with its ring pins to the spine and load pins to the channel"
                  if not wrong else "; ".join(wrong))

    # Keep-outs around the partitions
    halo = float(tcl_settings(ROOT / "flow/ldpc_top/setup.tcl").get("partition_halo", 0))
    intruders = 0
    for name, (master_name, place) in placed.components.items():
        master = masters[master_name]
        if place is None or not master.cell_class.startswith("CORE"):
            continue
        cell_box = placed_box(master, place)
        if any(overlaps(cell_box, grow(box, halo - 0.01)) for box in boxes.values()):
            intruders += 1
    results.check("partition keep-out", halo > 0 and intruders == 0, f"{intruders} cells within the {halo} um halo")

    # Plain channels between partitions
    # Facing edges of two partitions bound a channel; the gap between the two engine columns is
    # the spine, which holds the top's logic.
    channels = []
    spine = None
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                between = [other for other in names if other not in (first, second)
                           and boxes[other][0] >= min(a[2], b[2]) - 1e-3 and boxes[other][2] <= max(a[0], b[0]) + 1e-3
                           and boxes[other][1] < min(a[3], b[3]) and boxes[other][3] > max(a[1], b[1])]
            elif a[0] < b[2] and b[0] < a[2]:
                gap = max(b[1] - a[3], a[1] - b[3])
                between = [other for other in names if other not in (first, second)
                           and boxes[other][1] >= min(a[3], b[3]) - 1e-3 and boxes[other][3] <= max(a[1], b[1]) + 1e-3
                           and boxes[other][0] < min(a[2], b[2]) and boxes[other][2] > max(a[0], b[0])]
            else:
                continue
            if between or gap < 0:
                continue
            both_engines = first in engines and second in engines
            if both_engines and a[1] < b[3] and b[1] < a[3]:
                spine = gap
            else:
                channels.append((gap, first, second))
    widest = max(channels) if channels else (0.0, "", "")
    results.check("plain channels", channels and widest[0] <= CHANNEL_MAX,
                  f"{len(channels)} channels, widest {widest[0]:.2f} um between {widest[1]} and {widest[2]}, limit {CHANNEL_MAX:.0f} um; spine {spine or 0:.2f} um")

    # Reserved M7 bands, each as laid
    laid = sorted((box[0], box[2]) for layer, box in placed.blockages if layer == "M7"
                  and box[1] <= die[1] + 1e-3 and box[3] >= die[3] - 1e-3)
    for low, high in laid:
        print(f"Band: M7 from {low:.3f} to {high:.3f} um", flush=True)
    doubled = [f"{low:.3f}-{high:.3f} and {next_low:.3f}-{next_high:.3f}"
               for (low, high), (next_low, next_high) in zip(laid, laid[1:]) if next_low < high]
    results.check("M7 bands laid once", laid and not doubled,
                  f"{len(laid)} full-height M7 blockages" + ("" if not doubled else ", overlapping: " + "; ".join(doubled)))

    # Measure the bands' union, so that a band laid twice adds nothing to the share
    bands = []
    for low, high in laid:
        if bands and low <= bands[-1][1]:
            bands[-1] = (bands[-1][0], max(bands[-1][1], high))
        else:
            bands.append((low, high))
    total = sum(high - low for low, high in bands)
    mirrored = all(any(abs(low + other_high - width) < 0.01 and abs(high + other_low - width) < 0.01
                       for other_low, other_high in bands) for low, high in bands)
    over_engines = all(any(boxes[name][0] - 1e-3 <= low and high <= boxes[name][2] + 1e-3 for name in engines)
                       for low, high in bands)
    results.check("M7 bands", len(bands) >= M7_BAND_COUNT_MIN and all(high - low <= M7_BAND_MAX for low, high in bands)
                  and total >= M7_SHARE_MIN * width - 0.01 and mirrored and over_engines,
                  f"{len(bands)} full-height bands of {min((h - l for l, h in bands), default=0):.2f} to "
                  f"{max((h - l for l, h in bands), default=0):.2f} um, {100 * total / width:.1f}% of the width, "
                  f"{'symmetric' if mirrored else 'not symmetric'} about the centre line, "
                  f"{'over the engines' if over_engines else 'not all over engines'}")
    intruders = [shape for shape in placed.special_shapes if shape[0] == "M7"
                 and any(shape[1] < high and shape[3] > low for low, high in bands)]
    intruders += [name for name, shapes in placed.pins.items() for shape in shapes if shape[0] == "M7"
                  and any(shape[2][0] + shape[1][0] < high and shape[2][0] + shape[1][2] > low for low, high in bands)]
    results.check("M7 bands clear", bands and not intruders, f"{len(intruders)} supply shapes or pins on M7 inside the bands")

    # East strip given up by the reduced outline
    strip_x = die[2] - strip_width(width)
    if base_die:
        edges = placed.die
        cut = abs(edges[2] - strip_x) < 1e-3 and all(abs(edges[i] - die[i]) < 1e-3 for i in (0, 1, 3))
        results.check("east strip cut", cut,
                      f"die {edges[0]:.3f} {edges[1]:.3f} {edges[2]:.3f} {edges[3]:.3f}, the base's less its strip ends at "
                      f"{strip_x:.3f} um")
        return

    # East strip for the decision path alone
    # Besides the east rank, the strip may hold buffers that placement put on the rank's own
    # nets or on the decision ports' nets. Taps and fillers are not counted.
    rank = {name for name in placed.components if name.replace("\\", "").startswith("u_output_pipe.u_east_rank.")}
    path_nets = {net for net, connections in placed.nets.items()
                 if any(inst in rank or (inst == "PIN" and pin.startswith("dec_")) for inst, pin in connections)}
    net_of = {}
    for net, connections in placed.nets.items():
        for connection in connections:
            net_of.setdefault(connection[0], set()).add(net)
    buffers = set()
    pending = list(path_nets)
    while pending:
        net = pending.pop()
        for inst, pin in placed.nets[net]:
            if inst in placed.components and inst not in buffers and re.match(r"(BUF|INV|HB)", placed.components[inst][0]):
                buffers.add(inst)
                pending += list(net_of[inst])
    strangers = []
    east_rank = 0
    for name, (master_name, place) in placed.components.items():
        if place is None or masters[master_name].cell_class.startswith(("CORE WELLTAP", "CORE SPACER")):
            continue
        inside = place[0] >= strip_x - 1e-3
        in_rank = name in rank
        east_rank += in_rank
        if (inside and not in_rank and name not in buffers) or (in_rank and not inside):
            strangers.append(f"{name} {'inside' if inside else 'outside'}")
    results.check("east strip", east_rank > 0 and not strangers,
                  f"{east_rank} cells of the decision path's east rank, {len(strangers)} other cells inside or rank cells outside"
                  + ("" if not strangers else ": " + ", ".join(strangers[:5])))


def check_level(level, placed, floorplan, masters, layer_directions, results, base_die=None):
    settings = tcl_settings(ROOT / f"flow/{level}/setup.tcl")
    plan = tcl_settings(ROOT / "flow/plan.tcl")
    limits = tomllib.loads((ROOT / f"signoff/{level}.limits.toml").read_text())
    die = placed.die
    is_partition = level != "ldpc_top"
    print(f"Level {level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(placed.components)} instances", flush=True)

    # Utilization after the scan swap
    if level in UTILIZATION_TARGET:
        target = UTILIZATION_TARGET[level]
        floorplan = floorplan()
        core = rows_box(floorplan)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        plain_flops = 0
        for name, (master_name, _) in floorplan.components.items():
            master = masters[master_name]
            if master.cell_class.startswith("CORE WELLTAP"):
                continue
            area += master.width * master.height
            if re.match(r"DFF[HL]QN", master_name):
                plain_flops += 1
        utilization = 100.0 * area / core_area
        results.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                      f"{utilization:.1f}% of the core after the swap, target {target:.0f}%")
        results.check("utilization setting", float(settings.get("core_utilization", 0)) == target,
                      f"flow sets {settings.get('core_utilization')}%")
        results.check("scan swap", plain_flops == 0, f"{plain_flops} flops without scan after the floorplan")

    # Macros
    macros = {name: (masters[m], place) for name, (m, place) in placed.components.items()
              if masters[m].cell_class.startswith("BLOCK") and masters[m].pin_boxes and masters[m].name.startswith("fakeregfile")}
    if macros:
        upright = [name for name, (master, place) in macros.items() if place and place[2] in ("N", "FN")]
        results.check("macro orientation", len(upright) == len(macros),
                      f"{len(upright)} of {len(macros)} macros upright in R0 or MY"
                      + ("" if len(upright) == len(macros) else ", turned: " + ", ".join(
                          f"{name} {ORIENTATIONS.get(place[2], place[2])}" for name, (m, place) in macros.items() if name not in upright)))
        boxes = {name: placed_box(master, place) for name, (master, place) in macros.items()}
        core = rows_box(placed)
        facing = []
        for name, (master, place) in macros.items():
            side = pin_side(master, place[2])
            box = boxes[name]
            depth = 5.0
            strip = {
                "west": (box[0] - depth, box[1], box[0], box[3]),
                "east": (box[2], box[1], box[2] + depth, box[3]),
                "south": (box[0], box[1] - depth, box[2], box[1]),
                "north": (box[0], box[3], box[2], box[3] + depth),
            }[side]
            blocked = [other for other, other_box in boxes.items() if other != name and overlaps(strip, other_box)]
            inside = strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6 and strip[1] >= core[1] - 1e-6 and strip[3] <= core[3] + 1e-6
            if blocked or not inside:
                facing.append(f"{name} faces {side} into {'macro ' + blocked[0] if blocked else 'the core edge'}")
        results.check("macro pins face the logic", not facing,
                      "every pin side opens on a channel" if not facing else "; ".join(facing))

        # Keep-outs around the macros
        halo = float(settings.get("macro_halo", 0))
        intruders = 0
        for name, (master_name, place) in placed.components.items():
            master = masters[master_name]
            if place is None or not master.cell_class.startswith("CORE"):
                continue
            cell_box = placed_box(master, place)
            if any(overlaps(cell_box, grow(box, halo - 0.01)) for box in boxes.values()):
                intruders += 1
        results.check("macro keep-out", halo > 0 and intruders == 0,
                      f"{intruders} cells within the {halo} um halo")

    # Pin sides
    rules = PIN_SIDES[level]
    misplaced = []
    counted = 0
    for name, shapes in placed.pins.items():
        layer, box, place, net, use = shapes[0]
        if use in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in rules.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        side = side_of(place[:2], die) if place else "unplaced"
        counted += 1
        if side not in expected:
            misplaced.append(f"{name} on {side}")
    results.check("pin sides", not misplaced,
                  f"{counted} signal pins" + ("" if not misplaced else f", {len(misplaced)} misplaced: " + ", ".join(misplaced[:5])))
    if level == "ldpc_top":
        frame = base_die or die
        limit = frame[2] - strip_width(frame[2] - frame[0])
        east_of = [name for name, shapes in placed.pins.items() if shapes[0][2] and side_of(shapes[0][2][:2], die) == "south" and shapes[0][2][0] > limit]
        results.check("south pins west of the strip", not east_of, f"{len(east_of)} south pins in the east 8%")

    if level == "ldpc_top":
        check_top_floorplan(placed, masters, results, base_die)

    # Routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    results.check("routing layers", bool(top_layer) and layer_number(signal_top) <= layer_number(top_layer),
                  f"flow routes signals up to {signal_top}, limit {top_layer}")
    high_pins = [name for name, shapes in placed.pins.items() for layer, *_ in shapes if layer and layer_number(layer) > layer_number(top_layer) and shapes[0][4] == "SIGNAL"]
    results.check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")
    if is_partition:
        supply_top = limits.get("routing", {}).get("top_supply_layer", top_layer)
        high_shapes = [shape for shape in placed.special_shapes if layer_number(shape[0]) > layer_number(supply_top)]
        results.check("supply layers", not high_shapes, f"{len(high_shapes)} supply shapes above {supply_top}")

    # Supply pins only where the top feeds the engine
    if level == "ldpc_engine":
        share = float(plan["engine_band_share"])
        count = int(plan["engine_band_count"])
        width = die[2] - die[0]
        band = width * share / count
        gap = width * (1.0 - share) / (count + 1)
        bands = [(die[0] + gap + i * (band + gap), die[0] + gap + i * (band + gap) + band) for i in range(count)]
        supply = [shape for name, shapes in placed.pins.items() for shape in shapes if shape[4] in ("POWER", "GROUND")]
        under = [shape for shape in supply if any(shape[2][0] + shape[1][0] < high and shape[2][0] + shape[1][2] > low for low, high in bands)]
        results.check("supply pins in feed gaps", supply and not under,
                      f"{len(supply)} supply pins, {len(under)} under the {count} reserved M7 bands")

    # Scan chains
    chain_count = package_parameter(SCAN_CHAIN_PARAMETER[level])
    chains, problem = trace_chains(placed, chain_count)
    scan_flops = sum(1 for master, _ in placed.components.values() if re.match(r"SDF[HL]x", master))
    if chains is None:
        results.check("scan chains", False, problem)
        return
    lengths = [chain_length(chain) for chain in chains]
    own = sum(1 for chain in chains for element in chain if not isinstance(element, tuple))
    print(f"Chains: {', '.join(str(length) for length in lengths)}", flush=True)
    results.check("scan chain count", len(chains) == chain_count and all(lengths),
                  f"{sum(1 for length in lengths if length)} chains stitched, package asks {chain_count}")
    results.check("scan coverage", own == scan_flops, f"{own} of {scan_flops} scan flops of this level in chains")
    if is_partition:
        results.check("scan balance", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")
    else:
        # The register clock's chain stands apart; the core clock's chains carry the partitions'
        clk_lengths = lengths[:-1]
        spread = (max(clk_lengths) - min(clk_lengths)) / max(clk_lengths)
        results.check("scan balance", spread <= TOP_CHAIN_SPREAD,
                      f"clk chains {min(clk_lengths)} to {max(clk_lengths)}, {100 * spread:.1f}% apart, reg_clk chain {lengths[-1]}")
    pattern = settings.get("synchronizer_first_stage", "*sync*.stage1*")
    ends = [chain[-1] for chain in chains if chain and not isinstance(chain[-1], tuple)]
    bad_ends = [end for end in ends if fnmatch.fnmatchcase(end.replace("\\", ""), pattern)]
    results.check("scan chain ends", not bad_ends, "no chain ends on a synchronizer's first stage" if not bad_ends else ", ".join(bad_ends))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets")
    parser.add_argument("level")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--placed", help="placed DEF, or the final DEF of a finished layout")
    parser.add_argument("--floorplan")
    parser.add_argument("--base", help="final DEF of the base top, when the level is a reduced outline of it")
    args = parser.parse_args()
    placed_path = args.placed or ROOT / f"build/{args.level}/place/{args.level}.def"
    floorplan_path = args.floorplan or ROOT / f"build/{args.level}/floorplan/{args.level}.def"

    results = Results()
    try:
        print(f"Reading {len(args.lef)} LEF files", flush=True)
        masters, layer_directions = read_lefs(args.lef)
        print(f"Reading {placed_path}", flush=True)
        placed = read_def(placed_path)
        base_die = None
        if args.base:
            print(f"Reading {args.base} for the base die", flush=True)
            base_die = read_die(args.base)

        # Read the floorplan only where utilization is measured, since a final layout has none beside it
        def floorplan():
            print(f"Reading {floorplan_path}", flush=True)
            return read_def(floorplan_path)

        check_level(args.level, placed, floorplan, masters, layer_directions, results, base_die)
    except (OSError, KeyError, ValueError, AttributeError, StopIteration) as error:
        results.check("inputs", False, f"the check could not run: {error!r}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
