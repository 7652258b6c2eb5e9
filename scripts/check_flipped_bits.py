#!/usr/bin/env python3
# Flipped revision bit check

import argparse
import os
import pathlib
import re
import sys

from check_common import ROOT, Results, fail_early, fill_command, read_netlist, run_streamed
from check_scan_shift import flavor_models

BENCH = ROOT / "tests/flipped_bits/ldpc_flipped_bits_tb.sv"
BENCH_TOP = "ldpc_flipped_bits_tb"
SCRIPT = ROOT / "scripts/check_flipped_bits.tcl"
TOP = "ldpc_top"
BITS = (0, 1, 2, 3, 8)
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);")
READ = re.compile(r"^revision: read 0x04 = 0x([0-9a-fA-FxXzZ]+), expected 0x([0-9a-fA-F]+)$")
PATH = re.compile(r"^flipped: (join (\S+)|crossing) (max|min) slack_ps (-?[\d.]+|-?inf) from (\S+) \((\S+)\) to (\S+) \((\S+)\)$")
UNCHECKED = re.compile(r"^flipped: join (\S+) (max|min) unchecked arrival_ps (-?[\d.]+)$")
NONE = re.compile(r"^flipped: (join (\S+)|crossing) (max|min) none$")
JOINS = re.compile(r"^flipped: corner (\w+) joins (\d+)$")


def join_name(bit):
    return f"u_registers.u_revision_join_{bit}.u_gate"


def tie_name(bit, side):
    return f"u_registers.u_revision_{bit}.u_{side}"


def parse_copy(text):
    """Read NAME=PREFIX:VALUE, where PREFIX.v and PREFIX.def are the copy's netlist and layout."""
    match = re.fullmatch(r"([\w.]+)=(\S+):(0x[0-9a-fA-F]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"cannot read the copy '{text}', which must be NAME=PREFIX:0xVALUE")
    return match.group(1), match.group(2), int(match.group(3), 16)


def parse_corner(text):
    name, _, libs = text.partition("=")
    if name not in ("SS", "FF") or not libs.split():
        raise argparse.ArgumentTypeError(f"cannot read the corner '{text}', which must be SS=LIBS or FF=LIBS")
    return name, libs.split()


def partition_stub(path, work):
    """Write a module with a partition's ports and every output at 0."""
    ports = []
    name = None
    with open(path) as netlist:
        for line in netlist:
            if name is None:
                match = re.match(r"^\s*module\s+(\w+)", line)
                name = match.group(1) if match else None
                continue
            match = DECLARATION.match(line)
            if match:
                ports += [(match.group(1), match.group(2), port.strip()) for port in match.group(3).split(",")]
            elif ports and re.match(r"^\s*(wire\b|[A-Za-z_]\w*\s+\\?\S+\s*\()", line):
                break
    if name is None or not ports:
        fail_early(f"no module header in {path}")
    declarations = [f"  {direction} logic {bus + ' ' if bus else ''}{port}" for direction, bus, port in ports]
    lines = [f"// Stand-in for {name}, written by scripts/check_flipped_bits.py", f"module {name} ("]
    lines += [",\n".join(declarations), ");"]
    lines += [f"  assign {port} = '0;" for direction, _, port in ports if direction == "output"]
    lines += ["endmodule", ""]
    stub = work / f"{name}_stub.sv"
    stub.write_text("\n".join(lines))
    return name, stub


def tie_of_join(module, bit):
    """Return the name of the cell that drives a join's bit input, or a problem."""
    instances = {name.lstrip("\\"): value for name, value in module.instances.items()}
    instance = instances.get(join_name(bit))
    if instance is None:
        return None, f"no {join_name(bit)}"
    bits = instance[1].get("B")
    if not bits:
        return None, f"{join_name(bit)}/B is open"
    net = bits[0]
    for name, (master, connections) in instances.items():
        for pin in ("H", "L"):
            if connections.get(pin) == [net]:
                return name, None
    return None, f"{join_name(bit)}/B is on {net}, which no tie drives"


def simulate(name, netlist, stubs, args, work, expected, results):
    """Read 0x04 once on the copy's netlist and compare it with the expected value."""
    modules = read_netlist(netlist)
    flavors = set()
    for master, _ in modules[TOP].instances.values():
        match = FLAVOR.search(master)
        if match:
            flavors.add(match.group(1))
    cells = flavor_models(args.cell_models, flavors, work)
    files = cells + [str(stub) for stub in stubs] + [str(netlist), str(BENCH)]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    command = fill_command(args.simulator, files=file_list, top=BENCH_TOP, seed=args.seed) + [f"+expected={expected:x}"]
    code, lines = run_streamed(command, work / "simulation.log", f"simulator {name}")
    read = [READ.match(line) for line in lines]
    read = [match for match in read if match]
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    seen = f"0x{read[0].group(1)}" if read else "nothing"
    results.check(f"{name} read 0x04", code == 0 and passed and len(read) == 1,
                  f"read {seen}, expected 0x{expected:08x}, simulator exit {code}")
    return modules


def time_corner(name, layout, expected, corner, libs, args, work, results):
    """Time every join of the copy at one corner and judge the paths."""
    os.environ.update(FLIPPED_CORNER=corner, FLIPPED_LIBS=" ".join(libs), FLIPPED_DEF=str(layout),
                      FLIPPED_LEFS=" ".join(args.lef), FLIPPED_SDC=args.sdc, FLIPPED_RULES=args.rules,
                      FLIPPED_LAYER_RC=args.layer_rc, FLIPPED_THREADS=str(args.threads))
    command = fill_command(args.timer, script=SCRIPT)
    log = work / f"timing_{corner}.log"
    code, lines = run_streamed(command, log, f"timer {name} {corner}", shown=re.compile(r"^(?!flipped:)"))
    if not results.check(f"{name} {corner} timer", code == 0 and "flipped: done" in lines,
                         f"exit code {code}, log in {log}"):
        return
    side = "max" if corner == "SS" else "min"
    found = {}
    crossing = None
    for line in lines:
        if not line.startswith("flipped:"):
            continue
        path, unchecked, none, joins = PATH.match(line), UNCHECKED.match(line), NONE.match(line), JOINS.match(line)
        if path:
            record = {"slack": float(path.group(4)), "from": path.group(5), "from_clock": path.group(6),
                      "to": path.group(7), "to_clock": path.group(8)}
            if path.group(2):
                found[path.group(2)] = record
            else:
                crossing = record
        elif unchecked:
            found[unchecked.group(1)] = {"unchecked": float(unchecked.group(3))}
        elif none:
            if none.group(2):
                found[none.group(2)] = None
        elif joins:
            continue
        elif line != "flipped: done":
            results.check(f"{name} {corner} timer line", False, f"cannot read '{line[:100]}'")

    # Judge each join
    # A bit on its high tie must have a path from the address: at SS the register port's
    # crossing, which must meet its bound, and at FF a hold check that meets, or, where the
    # constraints leave out hold on the whole crossing, an arrival at the join's output. A bit on
    # its low tie holds its join at 0, so no path may run through it.
    for bit in BITS:
        record = found.get(join_name(bit))
        label = f"{name} {corner} bit {bit}"
        if not expected >> bit & 1:
            results.check(label, record is None, "on its low tie, so no path runs through the join" if record is None
                          else "on its low tie, yet a path runs through the join")
        elif record is None:
            results.check(label, False, "no path runs through the join, so its path from the address is not timed")
        elif "unchecked" in record:
            ok = side == "min" and crossing is None
            results.check(label, ok, f"no {'hold' if side == 'min' else 'setup'} check through the join"
                          + (", as none holds the crossing from reg_clk to clk" if ok else "")
                          + f", earliest arrival at its output {record['unchecked']:.1f} ps")
        else:
            crossing_path = record["from_clock"] == "reg_clk" and record["to_clock"] == "clk"
            kind = "setup" if side == "max" else "hold"
            results.check(label, record["slack"] >= 0 and (side == "min" or crossing_path),
                          f"{kind} slack {record['slack']:+.1f} ps from {record['from']} ({record['from_clock']}) "
                          f"to {record['to']} ({record['to_clock']})")

    # Give the crossing's worst path in the copy beside them
    if crossing is not None:
        results.check(f"{name} {corner} crossing", crossing["slack"] >= 0,
                      f"worst path {crossing['slack']:+.1f} ps from {crossing['from']} to {crossing['to']}")
    elif side == "max":
        results.check(f"{name} {corner} crossing", False, "no path of the register port's crossing is timed")


def main():
    parser = argparse.ArgumentParser(description="Read and time the mask revision bits on copies with every bit flipped")
    parser.add_argument("--copy", action="append", type=parse_copy, required=True, metavar="NAME=PREFIX:VALUE",
                        help="a copy's netlist and layout without their extension, and the value that 0x04 must read")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition, for its ports alone")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {seed}")
    parser.add_argument("--cell-models", action="append", default=[], help="kit cell models of the R flavor")
    parser.add_argument("--timer", required=True, help="command template with {script}")
    parser.add_argument("--corner", action="append", type=parse_corner, default=[], help="SS=LIBS or FF=LIBS")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--layer-rc", required=True, help="the kit's layer resistance and capacitance script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build/checks_flipped_bits"))
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    results = Results()

    # Check the inputs
    corners = dict(args.corner)
    inputs = args.partition + args.cell_models + args.lef + [args.sdc, args.rules, args.layer_rc, str(BENCH), str(SCRIPT)]
    inputs += [path for _, prefix, _ in args.copy for path in (f"{prefix}.v", f"{prefix}.def")]
    inputs += [lib for libs in corners.values() for lib in libs]
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        fail_early(f"missing {', '.join(missing[:5])}")
    if sorted(corners) != ["FF", "SS"]:
        fail_early("both corners, SS and FF, must be given")
    if not args.cell_models or not args.partition or not args.lef:
        fail_early("cell models, partitions and views must be given")

    # Stand in for the partitions
    stubs = []
    for path in args.partition:
        name, stub = partition_stub(path, work)
        print(f"flipped: {name} stands in as a stub with every output at 0, written to {stub}", flush=True)
        stubs.append(stub)

    for name, prefix, expected in args.copy:
        copy_work = work / name
        copy_work.mkdir(parents=True, exist_ok=True)
        print(f"flipped: copy {name} from {prefix}, 0x04 must read 0x{expected:08x}", flush=True)

        # Read the copy, and see each bit on the tie of its value
        modules = simulate(name, pathlib.Path(f"{prefix}.v"), stubs, args, copy_work, expected, results)
        top = modules.get(TOP)
        for bit in BITS:
            side = "high" if expected >> bit & 1 else "low"
            tie, problem = tie_of_join(top, bit) if top else (None, f"no module {TOP}")
            results.check(f"{name} bit {bit} tie", problem is None and tie == tie_name(bit, side),
                          problem or f"{join_name(bit)}/B on {tie}, expected {tie_name(bit, side)}")

        # Time the joins at SS for setup and at FF for hold
        for corner in ("SS", "FF"):
            time_corner(name, pathlib.Path(f"{prefix}.def"), expected, corner, corners[corner], args, copy_work, results)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
