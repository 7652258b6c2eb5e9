#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, for a routed database."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FAMILY = re.compile(r"(x[0-9p]+)?_ASAP7_75t_(R|L|SL|SRAM)$")


def family(master):
    return FAMILY.sub("", master)


def read_directions(lef_paths):
    """Return the direction of every pin of every LEF macro."""
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(lib_paths):
    """Return each cell output's Liberty function as a Python expression on its input pins."""
    functions = defaultdict(dict)
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s~&|^()]*", expression):
                        raise SystemExit(f"{path}: unparsed function of {cell}/{pin}")
                    functions[cell][pin] = expression
    return functions


class Values:
    """Net values of a netlist over random leaf values, one pattern a bit, for a quick functional compare."""

    def __init__(self, netlist, directions, functions, patterns):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.memo = {}

    def leaf(self, key):
        return random.Random(repr(key)).getrandbits(self.patterns)

    def of(self, net):
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                raise SystemExit(f"undriven net {top}")
            name, pin, index = driver
            if name == "port":
                self.memo[top] = self.leaf(("port", top))
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            if self.netlist.is_leaf(master):
                self.memo[top] = self.leaf((name, pin, index))
                stack.pop()
                continue
            inputs = {}
            pending = False
            for input_pin, bits in pins.items():
                if self.directions[master][input_pin] == "output":
                    continue
                bit = bits[0]
                if bit in CONSTANTS:
                    inputs[input_pin] = self.mask if CONSTANTS[bit] else 0
                elif bit in self.memo:
                    inputs[input_pin] = self.memo[bit]
                else:
                    stack.append(bit)
                    pending = True
            if pending:
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"no function for {master}/{pin}")
            self.memo[top] = eval(expression, {}, inputs) & self.mask
            stack.pop()
        return self.memo[net]


class Netlist:
    """One flat module: ports, instances and their connections, bit by bit."""

    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
        for statement in self.statements(module):
            self.read_statement(statement, directions)
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: no direction for {master}/{pin}")
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    sink = (name, pin, index)
                    if direction == "output":
                        if bit in CONSTANTS:
                            raise SystemExit(f"{path}: {name}/{pin} drives a constant")
                        self.drivers[bit] = sink
                    else:
                        self.loads[bit].append(sink)
        for port, (direction, bits) in self.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = ("port", bit, 0)
                else:
                    self.loads[bit].append(("port", bit, 0))

    @staticmethod
    def statements(module):
        statement = []
        for token in re.finditer(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S", module):
            word = token.group(0)
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word.strip() if word.startswith("\\") else word)
        if statement:
            raise SystemExit("netlist ends inside a statement")

    @staticmethod
    def bits(words):
        """Expand one connection expression into its bits, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            inner = words[1:-1]
            result = []
            part = []
            for word in inner + [","]:
                if word == ",":
                    result.extend(Netlist.bits(part))
                    part = []
                else:
                    part.append(word)
            return result
        if len(words) == 1:
            return [words[0].lstrip("\\")]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{words[0].lstrip(chr(92))}[{words[2]}]"]
        raise SystemExit(f"unparsed expression {' '.join(words)}")

    def read_statement(self, words, directions):
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            if keyword == "inout":
                raise SystemExit("inout ports are not handled")
            width = None
            rest = words[1:]
            if rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                if width:
                    step = -1 if width[0] >= width[1] else 1
                    bits = [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
                else:
                    bits = [name]
                self.ports[name] = (keyword, bits)
            return
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            raise SystemExit("assign statements are not handled: " + " ".join(words))
        master, name = words[0], words[1].lstrip("\\")
        if words[2] != "(" or words[-1] != ")":
            raise SystemExit(f"unparsed instance {' '.join(words[:6])}")
        pins = {}
        body = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise SystemExit(f"unparsed connection in {name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(body[index + 3:end])
            index = end + 1
        if master not in directions:
            raise SystemExit(f"no LEF macro {master} for {name}")
        self.instances[name] = (master, pins)

    def is_leaf(self, master):
        return bool(SEQUENTIAL.match(master)) or "_ASAP7_" not in master


class Signatures:
    """Structural signatures of nets, with every register, block pin and port as a named leaf."""

    def __init__(self, netlist, directions, table):
        self.netlist = netlist
        self.directions = directions
        self.table = table
        self.memo = {}

    def of(self, net):
        if net in CONSTANTS:
            return self.intern(("const", CONSTANTS[net]))
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                self.memo[top] = self.intern(("undriven", top))
                stack.pop()
                continue
            name, pin, index = driver
            if name == "port":
                self.memo[top] = self.intern(("port", top))
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            if self.netlist.is_leaf(master):
                self.memo[top] = self.intern(("leaf", name, pin, index))
                stack.pop()
                continue
            inputs = []
            pending = False
            for input_pin in sorted(pins):
                if self.directions[master][input_pin] == "output":
                    continue
                for bit in pins[input_pin]:
                    if bit in CONSTANTS:
                        inputs.append((input_pin, self.intern(("const", CONSTANTS[bit]))))
                    elif bit in self.memo:
                        inputs.append((input_pin, self.memo[bit]))
                    else:
                        stack.append(bit)
                        pending = True
            if pending:
                continue
            self.memo[top] = self.intern(("gate", family(master), pin, tuple(inputs)))
            stack.pop()
        return self.memo[net]

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty, for the cells' functions")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns of the functional compare")
    parser.add_argument("--prefix", required=True, help="prefix of new instance and net names")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    print(f"patch: reading {arguments.old}, {arguments.new} and {arguments.routed}")
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    table = {}
    old_signatures = Signatures(old, directions, table)
    new_signatures = Signatures(new, directions, table)
    functions = read_functions(arguments.lib)
    old_values = Values(old, directions, functions, arguments.patterns)
    new_values = Values(new, directions, functions, arguments.patterns)
    routed_values = Values(routed, directions, functions, arguments.patterns)

    # Find the sinks whose logic changed
    # A sink is a register or block input, or an output port. Synthesis maps unchanged logic
    # differently from run to run, so a sink counts as changed only when random patterns on the
    # leaves tell its old and new functions apart. A change that they miss leaves the old logic
    # in place, which the equivalence checks of the patched layout then find. Clock pins must
    # not change.
    changed = []
    added = [name for name, (master, _) in new.instances.items() if new.is_leaf(master) and name not in old.instances]
    added_set = set(added)
    reading = {}

    # A sink that reads a new register has changed, however rarely the patterns reach it
    def reads_added(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in reading or top in CONSTANTS:
                stack.pop()
                continue
            name, pin, index = new.drivers[top]
            if name == "port" or new.is_leaf(new.instances[name][0]):
                reading[top] = name in added_set
                stack.pop()
                continue
            master, pins = new.instances[name]
            inputs = [bits[0] for input_pin, bits in pins.items() if directions[master][input_pin] != "output"]
            waiting = [bit for bit in inputs if bit not in CONSTANTS and bit not in reading]
            if waiting:
                stack.extend(waiting)
                continue
            reading[top] = any(reading.get(bit, False) for bit in inputs)
            stack.pop()
        return reading.get(net, False)

    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_leaf(master):
            continue
        if name not in old.instances:
            if not SEQUENTIAL.match(master):
                raise SystemExit(f"new block instance {name}")
            continue
        old_master, old_pins = old.instances[name]
        if family(old_master) != family(master):
            raise SystemExit(f"{name} changed from {old_master} to {master}")
        for pin, bits in pins.items():
            if directions[master][pin] == "output":
                continue
            for index, bit in enumerate(bits):
                old_bit = old_pins[pin][index]
                if new_signatures.of(bit) == old_signatures.of(old_bit):
                    continue
                if new_values.of(bit) != old_values.of(old_bit) or reads_added(bit):
                    if pin == "CLK":
                        raise SystemExit(f"clock of {name} changed")
                    changed.append((name, pin, index, bit))
    for port, (direction, bits) in new.ports.items():
        if direction == "output":
            for bit in bits:
                if new_values.of(bit) != old_values.of(bit):
                    raise SystemExit(f"output {bit} changed, which the patch does not handle")
    removed = [name for name, (master, _) in old.instances.items() if old.is_leaf(master) and name not in new.instances]
    if removed:
        raise SystemExit(f"registers removed: {' '.join(removed[:5])}")
    print(f"patch: {len(added)} registers added, {len(changed)} register or block pins changed")

    # Index the old netlist's nets by signature
    old_by_signature = {}
    for net in list(old.drivers):
        old_by_signature.setdefault(old_signatures.of(net), net)

    cells = []
    connections = []
    rejected = []
    reused = set()
    copied = {}

    # Name the routed database's pin or port that carries a new net, or None
    # Buffering in the routed database can move a gate's loads behind a new inverter and give
    # the gate's own output the complement, so a pin serves only where its net in the routed
    # netlist takes the new net's values.
    def routed_reference(old_net, new_net):
        name, pin, index = old.drivers[old_net]
        if name == "port":
            return ("port", old_net)
        if name not in routed.instances:
            return None
        old_master = old.instances[name][0]
        routed_master = routed.instances[name][0]
        if family(routed_master) != family(old_master) and not (
                SEQUENTIAL.match(old_master) and SEQUENTIAL.match(routed_master)):
            return None
        routed_net = routed.instances[name][1][pin][index]
        if routed_values.of(routed_net) != new_values.of(new_net):
            rejected.append(routed_net)
            return None
        width = len(old.instances[name][1][pin])
        if width > 1:
            return ("pin", name, f"{pin}[{width - 1 - index}]")
        return ("pin", name, pin)

    # Resolve each needed net: reuse the old logic where its signature matches, else copy
    def resolve(net):
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        if net in copied:
            return copied[net]
        signature = new_signatures.of(net)
        old_net = old_by_signature.get(signature)
        if old_net is not None:
            reference = routed_reference(old_net, net)
            if reference is not None:
                reused.add(old_net)
                copied[net] = reference
                return reference
        name, pin, index = new.drivers[net]
        if name == "port":
            raise SystemExit(f"port {net} has no match in the old netlist")
        master, pins = new.instances[name]
        if name in added_set:
            copied[net] = ("new", arguments.prefix + net)
            return copied[net]
        if new.is_leaf(master):
            raise SystemExit(f"{name}/{pin} of the new netlist is not in the routed database")
        instance = arguments.prefix + name
        copied[net] = ("new", arguments.prefix + net)
        cells.append((instance, master))
        for input_pin in sorted(pins):
            if directions[master][input_pin] == "output":
                continue
            connections.append((instance, input_pin, resolve(pins[input_pin][0])))
        for output_pin in pins:
            if directions[master][output_pin] == "output" and pins[output_pin][0] is not None:
                connections.append((instance, output_pin, ("new", arguments.prefix + pins[output_pin][0])))
        return copied[net]

    sinks = []
    for name, pin, index, bit in changed:
        sinks.append((name, pin, resolve(bit)))
    registers = []
    for name in added:
        master, pins = new.instances[name]
        registers.append((name, master))
        for pin, bits in pins.items():
            if directions[master][pin] == "output":
                connections.append((name, pin, ("new", arguments.prefix + bits[0])))
            elif pin != "CLK":
                connections.append((name, pin, resolve(bits[0])))

    # Write the patch as Tcl lists
    def tcl(reference):
        return "{" + " ".join(str(word) for word in reference) + "}"

    with open(arguments.out, "w") as out:
        out.write("# Functional patch, written by eco/functional_patch.py\n")
        out.write(f"# old {arguments.old}, new {arguments.new}, routed {arguments.routed}\n")
        out.write("set patch_registers {\n" + "".join(f"  {{{{{n}}} {m}}}\n" for n, m in registers) + "}\n")
        out.write("set patch_cells {\n" + "".join(f"  {{{{{n}}} {m}}}\n" for n, m in cells) + "}\n")
        out.write("set patch_connections {\n" + "".join(
            f"  {{{{{n}}} {p} {tcl(r)}}}\n" for n, p, r in connections) + "}\n")
        out.write("set patch_sinks {\n" + "".join(f"  {{{{{n}}} {p} {tcl(r)}}}\n" for n, p, r in sinks) + "}\n")
    print(f"patch: {len(registers)} registers and {len(cells)} gates to add, {len(sinks)} pins to reconnect, "
          f"{len(reused)} nets of the routed database reused, {len(rejected)} refused for their values")
    print(f"patch: written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
