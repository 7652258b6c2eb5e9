#!/usr/bin/env python3
"""Metal-only patch of the mask revision register, built from the spare gates of a routed top."""

import argparse
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import functional_patch as fp  # noqa: E402

PATTERNS = 2048
ADDRESS = "u_register_port.request_address[{}]$_DFFE_PP_"
READ_DATA = "u_registers.read_data[{}]$_DFFE_PP_"
ACKNOWLEDGE = "u_registers.acknowledge$_DFFE_PP_"
REQUEST_SYNC = "u_registers.u_request_sync.stage2$_DFF_P_"
REQUEST_WRITE = "u_register_port.request_write$_DFFE_PP_"
MASK_ADDRESS = 0x04
METAL_BITS = (0, 1, 2, 3)

# Spare gate of each function
# The decode sits by the register block and drives the select to the west strip, where the
# joins sit beside the read multiplexer's last gates, by sites 21 to 23. Bits 0 and 1 join at
# site 21 and bits 2 and 3 at sites 22 and 23, beside their multiplexers, since a join that
# stood a site away put 40 um of detour on bit 1's address path, the worst of the change. The
# term gates of metal bits 1 to 3 have their level input on the tie, so their outputs are
# constant and their places are free; they take the select through a buffer of their own,
# which keeps their wire off the bit 0 path.
ASSIGNMENT = [
    ("select_n", "spare_20", "NAND2x1"),
    ("select", "spare_20", "INVx2"),
    ("join_0", "spare_21", "AOI22x1"),
    ("join_1", "spare_21", "NAND2x1"),
    ("plain_5", "spare_21", "NOR2x1"),
    ("plain_5_inverse", "spare_21", "INVx2"),
    ("term_0", "spare_22", "AOI22x1"),
    ("join_2", "spare_22", "NAND2x1"),
    ("high", "spare_22", "INVx2"),
    ("select_far", "spare_22", "BUFx2"),
    ("join_3", "spare_23", "NAND2x1"),
    ("term_3", "spare_23", "AOI22x1"),
    ("term_1", "spare_24", "AOI22x1"),
    ("term_2", "spare_24", "NAND2x1"),
]
REDUCED_ASSIGNMENT = [
    ("plain_8", "spare_22", "NOR2x1"),
    ("plain_8_inverse", "spare_23", "INVx2"),
]


class Simulation(fp.Values):
    """Random patterns, with the request address at the mask revision's address in a share of them."""

    def __init__(self, netlist, directions, functions, select_patterns, address_patterns):
        super().__init__(netlist, directions, functions, PATTERNS)
        self.select_patterns = select_patterns
        self.address_patterns = address_patterns

    def address_bit(self, index):
        forced = self.select_patterns if (MASK_ADDRESS >> index) & 1 else 0
        return ((self.address_patterns[index] & ~self.select_patterns) | forced) & self.mask

    def leaf(self, key):
        for index in range(8):
            if key[0] == ADDRESS.format(index):
                return ~self.address_bit(index) & self.mask
        return super().leaf(key)


def read_places(def_path):
    """Return each component's master and place in microns."""
    places = {}
    units = 1000
    with open(def_path) as layout:
        inside = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Patch:
    """The netlist with pins moved onto new nets, evaluated without touching the original."""

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.moves = {}

    def move(self, instance, pin, net):
        self.moves[(instance, pin)] = net

    def evaluate(self, values, ties):
        """Return every sequential, block and port input's value under the patch."""
        memo = dict(ties)
        netlist = self.netlist

        def net_value(net):
            if net in memo:
                return memo[net]
            if net in fp.CONSTANTS:
                return values.mask if fp.CONSTANTS[net] else 0
            driver = drivers.get(net)
            if driver is None:
                return values.of(net)
            name, pin = driver
            master, pins = netlist.instances[name]
            if netlist.is_leaf(master):
                return values.of(net)
            inputs = {}
            for input_pin, bits in pins.items():
                if self.directions[master][input_pin] == "output":
                    continue
                source = self.moves.get((name, input_pin), bits[0])
                inputs[input_pin] = net_value(source)
            memo[net] = eval(self.functions[master][pin], {}, inputs) & values.mask
            return memo[net]

        drivers = {}
        for net, (name, pin, index) in netlist.drivers.items():
            if name != "port":
                drivers[net] = (name, pin)
        for (name, pin), net in self.moves.items():
            master, pins = netlist.instances[name]
            if self.directions[master][pin] == "output":
                drivers[net] = (name, pin)
        return net_value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed release 1.1 top")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, for the cells' places")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--outline", choices=("base", "reduced"), required=True)
    parser.add_argument("--tcl", required=True, help="connections for the layout tool")
    parser.add_argument("--table", required=True, help="assignment table, tab separated")
    args = parser.parse_args()

    # Read the netlists and the places
    directions = fp.read_directions(args.lef)
    functions = fp.read_functions(args.lib)
    routed = fp.Netlist(args.routed, directions)
    reference = fp.Netlist(args.reference, directions)
    places = read_places(args.layout)
    print(f"plan: {len(routed.instances)} routed cells, {len(reference.instances)} reference cells")
    rng = random.Random(1)
    select_patterns = rng.getrandbits(PATTERNS)
    address_patterns = [rng.getrandbits(PATTERNS) for _ in range(8)]
    values = Simulation(routed, directions, functions, select_patterns, address_patterns)
    reference_values = Simulation(reference, directions, functions, select_patterns, address_patterns)
    mask = values.mask

    # Check the change against the reference: the register's bits join the read value of an access
    select = mask
    for index in range(8):
        bit = values.address_bit(index)
        select &= bit if (MASK_ADDRESS >> index) & 1 else ~bit
    select &= mask
    read_enable = ~values.leaf((REQUEST_SYNC, "QN", 0)) & values.leaf((ACKNOWLEDGE, "QN", 0)) \
        & values.leaf((REQUEST_WRITE, "QN", 0)) & mask
    value = 0x21 | (0x100 if args.outline == "reduced" else 0)
    plain_bits = [bit for bit in range(4, 32) if (value >> bit) & 1]

    def data_input(netlist, bit):
        return netlist.instances[READ_DATA.format(bit)][1]["D"][0]

    for bit in range(32):
        wanted = values.of(data_input(routed, bit)) | (read_enable & select if (value >> bit) & 1 else 0)
        if reference_values.of(data_input(reference, bit)) != wanted:
            raise SystemExit(f"plan: read_data[{bit}] of the reference is not the routed one with the register joined")
    print(f"plan: reference reads 0x{value:08x} at 0x{MASK_ADDRESS:02x} and is otherwise the routed design")

    # Find the address decode among the routed nets
    # Two nets that depend on the address alone and whose product is the select are sought near
    # the first decode site.
    table_patterns = 256
    table_mask = (1 << table_patterns) - 1

    class Table(fp.Values):
        def __init__(self, seed):
            super().__init__(routed, directions, functions, table_patterns)
            self.seed = seed

        def leaf(self, key):
            for index in range(8):
                if key[0] == ADDRESS.format(index):
                    return ~sum(1 << address for address in range(256) if (address >> index) & 1) & table_mask
            return random.Random(repr(key) + str(self.seed)).getrandbits(table_patterns)

    first, second = Table(1), Table(2)
    address_nets = set()
    frontier = [routed.instances[ADDRESS.format(index)][1]["QN"][0] for index in range(8)]
    for _ in range(6):
        following = []
        for net in frontier:
            for name, pin, index in routed.loads.get(net, []):
                if name == "port" or routed.is_leaf(routed.instances[name][0]):
                    continue
                master, pins = routed.instances[name]
                for output, bits in pins.items():
                    if directions[master][output] == "output" and bits[0] not in address_nets:
                        address_nets.add(bits[0])
                        following.append(bits[0])
        frontier = following
    tables = {net: first.of(net) for net in sorted(address_nets) if first.of(net) == second.of(net)}
    decode_site = dict((function, site) for function, site, kind in ASSIGNMENT)["select_n"]
    site_place = places[f"{decode_site}_NAND2x1"][1:]

    def distance(net):
        name = routed.drivers[net][0]
        place = places[name][1:]
        return abs(place[0] - site_place[0]) + abs(place[1] - site_place[1])

    pairs = []
    nets = sorted(tables)
    for index, one in enumerate(nets):
        for other in nets[index + 1:]:
            if tables[one] & tables[other] == 1 << MASK_ADDRESS:
                pairs.append((distance(one) + distance(other), one, other))
    if not pairs:
        raise SystemExit("plan: no pair of address nets decodes the register's address")
    pairs.sort()
    decode = pairs[0][1:]
    print(f"plan: decode from {decode[0]} and {decode[1]} ({len(pairs)} pairs found)")

    # Find each bit's join
    # A bit joins at an input of the read multiplexer's last gates, where forcing the input to 1
    # forces the bit. Where an inverter drives that input, one NAND of the inverter's input and
    # the inverted term replaces it; otherwise a NOR and an inverter do.
    def cone(net, depth_limit):
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            current, depth = stack.pop()
            driver = routed.drivers.get(current)
            if driver is None or driver[0] == "port":
                continue
            name = driver[0]
            master, pins = routed.instances[name]
            if routed.is_leaf(master) or name in seen or depth > depth_limit:
                continue
            seen.add(name)
            found.append((depth, name))
            for pin, bits in pins.items():
                if directions[master][pin] != "output":
                    stack.append((bits[0], depth + 1))
        return sorted(found)

    def forced_by(name, pin, bit):
        patch = Patch(routed, directions, functions)
        patch.move(name, pin, "__forced")
        net_value = patch.evaluate(values, {"__forced": values.of(routed.instances[name][1][pin][0]) | select})
        wanted = values.of(data_input(routed, bit)) | (read_enable & select)
        if net_value(data_input(routed, bit)) != wanted:
            return False
        for other in range(32):
            if other != bit and net_value(data_input(routed, other)) != values.of(data_input(routed, other)):
                return False
        return True

    joins = {}
    for bit in list(METAL_BITS) + plain_bits:
        choice = None
        for depth, name in cone(data_input(routed, bit), 3):
            master, pins = routed.instances[name]
            for pin in sorted(pins):
                if directions[master][pin] == "output":
                    continue
                net = pins[pin][0]
                driver = routed.drivers.get(net)
                inverter = None
                if driver and driver[0] != "port" and fp.family(routed.instances[driver[0]][0]) == "INV":
                    inverter = routed.instances[driver[0]][1]["A"][0]
                if len(routed.loads[net]) != 1 or not forced_by(name, pin, bit):
                    continue
                rank = (0 if inverter else 1, depth)
                if choice is None or rank < choice[0]:
                    choice = (rank, name, pin, net, inverter)
        if choice is None:
            raise SystemExit(f"plan: no join for read_data[{bit}]")
        joins[bit] = choice[1:]
        print(f"plan: bit {bit} joins at {choice[1]}/{choice[2]} ({choice[3]}"
              + (f", inverter of {choice[4]})" if choice[4] else ")"))

    # Assign the spare gates and connect them
    assignment = ASSIGNMENT + (REDUCED_ASSIGNMENT if args.outline == "reduced" else [])
    gate = {function: f"{site}_{kind}" for function, site, kind in assignment}
    for name in gate.values():
        if name not in routed.instances:
            raise SystemExit(f"plan: spare {name} is missing")
        master, pins = routed.instances[name]
        tie = f"{name.split('_')[0]}_{name.split('_')[1]}_tie_net"
        if any(bits[0] != tie for pin, bits in pins.items() if directions[master][pin] != "output"):
            raise SystemExit(f"plan: spare {name} is in use")
    if len(set(gate.values())) != len(gate):
        raise SystemExit("plan: a spare gate is given twice")

    def tie_of(name):
        return "_".join(name.split("_")[:2]) + "_tie_net"

    connections = []
    inputs_of = {
        "NAND2x1": ("A", "B"), "NOR2x1": ("A", "B"), "INVx2": ("A",), "BUFx2": ("A",), "AOI22x1": ("A1", "A2"),
    }

    def wire(function, sources, output):
        name = gate[function]
        kind = name.split("_")[-1]
        for pin, source in zip(inputs_of[kind], sources):
            connections.append((name, pin, source))
        connections.append((name, "Y", output))

    wire("select_n", decode, "mask_select_n")
    wire("select", ["mask_select_n"], "mask_select")
    wire("select_far", ["mask_select"], "mask_select_far")
    wire("high", [tie_of(gate["high"])], "mask_high")
    for bit in METAL_BITS:
        level = "mask_high" if (value >> bit) & 1 else tie_of(gate[f"term_{bit}"])
        wire(f"term_{bit}", ["mask_select" if bit == 0 else "mask_select_far", level], f"mask_term_{bit}_n")
        name, pin, net, inverter = joins[bit]
        if inverter is None:
            raise SystemExit(f"plan: metal bit {bit} has no inverter at its join")
        wire(f"join_{bit}", [inverter, f"mask_term_{bit}_n"], f"mask_bit_{bit}")
        connections.append((name, pin, f"mask_bit_{bit}"))
    for bit in plain_bits:
        name, pin, net, inverter = joins[bit]
        wire(f"plain_{bit}", [net, "mask_select"], f"mask_bit_{bit}_n")
        wire(f"plain_{bit}_inverse", [f"mask_bit_{bit}_n"], f"mask_bit_{bit}")
        connections.append((name, pin, f"mask_bit_{bit}"))

    # Check the patch by simulation, as built and with every metal bit set
    def check(levels):
        patch = Patch(routed, directions, functions)
        for name, pin, net in connections:
            patch.move(name, pin, net)
        ties = {net: 0 for net in routed.drivers if net.endswith("_tie_net")}
        net_value = patch.evaluate(values, ties)
        expected = 0
        for bit in range(32):
            wanted = values.of(data_input(routed, bit))
            if (levels >> bit) & 1:
                wanted |= read_enable & select
            if net_value(data_input(routed, bit)) != wanted:
                raise SystemExit(f"plan: read_data[{bit}] is wrong with the value 0x{levels:03x}")
            expected += 1
        return expected

    check(value)
    print(f"plan: the patched netlist reads 0x{value:03x} at the register's address, by {PATTERNS} patterns")
    original = list(connections)
    for metal in range(16):
        connections = [entry for entry in original]
        for index, (name, pin, net) in enumerate(connections):
            for bit in METAL_BITS:
                if name == gate[f"term_{bit}"] and pin == inputs_of[name.split("_")[-1]][1]:
                    level = "mask_high" if (metal >> bit) & 1 else tie_of(name)
                    connections[index] = (name, pin, level)
        check((value & ~0xF) | metal)
    connections = original
    print("plan: each of the 16 metal revisions reads back when its term inputs move between the tie and the high net")

    # Write the connections and the table
    # Each new net's length is the half perimeter of the places of its cells.
    pins_of = defaultdict(list)
    for name, pin, net in connections:
        pins_of[net].append((name, pin))
    for net in list(pins_of):
        if net.startswith("mask_"):
            continue
        for name, pin, index in routed.loads.get(net, []):
            if name != "port" and (name, pin) not in [(entry[0], entry[1]) for entry in connections]:
                pins_of[net].append((name, pin))
        driver = routed.drivers.get(net)
        if driver and driver[0] != "port":
            pins_of[net].append((driver[0], driver[1]))

    def span(net):
        xs = [places[name][1] for name, pin in pins_of[net]]
        ys = [places[name][2] for name, pin in pins_of[net]]
        return max(xs) - min(xs) + max(ys) - min(ys)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Generated by eco/metal/plan.py for the {args.outline} outline: spare pins and their nets\n")
        tcl.write("set mask_connections {\n")
        for name, pin, net in connections:
            tcl.write(f"  {{{name} {pin} {net}}}\n")
        tcl.write("}\n")
    with open(args.table, "w") as table:
        table.write("function\tgate\tsite_x_um\tsite_y_um\tinputs\toutput\toutput_span_um\n")
        for function, site, kind in assignment:
            name = gate[function]
            sources = [net for entry_name, pin, net in connections if entry_name == name and pin != "Y"]
            output = [net for entry_name, pin, net in connections if entry_name == name and pin == "Y"][0]
            table.write(f"{function}\t{name}\t{places[name][1]:.1f}\t{places[name][2]:.1f}\t{' '.join(sources)}\t"
                        f"{output}\t{span(output):.1f}\n")
    total = sum(span(net) for net in pins_of if net.startswith("mask_"))
    print(f"plan: {len(assignment)} spare gates, {len([n for n in pins_of if n.startswith('mask_')])} new nets, "
          f"{total:.0f} um of half perimeter")


if __name__ == "__main__":
    main()
