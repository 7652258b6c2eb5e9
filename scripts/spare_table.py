#!/usr/bin/env python3
# Spare and revision cell table

import argparse
import csv
import math
import pathlib
import re
import sys

from check_common import Results, fail_early
from check_floorplan import read_def

READ_REGISTER = re.compile(r"^u_registers\.read_data\\\[\d+\\\]")
REVISION_BITS = (0, 1, 2, 3, 8)
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|ldpc_|fakeregfile)")


def read_masters(paths):
    """Read each cell's size and signal pins from the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set()}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[master]["outputs"].add(pin)
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "INPUT":
                masters[master]["inputs"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == master:
                master = None
    return masters


def centre(design, masters, name):
    """Return the centre of a placed instance in microns."""
    master, place = design.components[name]
    width, height = masters[master]["size"]
    return place[0] + width / 2, place[1] + height / 2


def read_multiplexer(design, masters):
    """List the logic in the fan-in of the read data registers' D pins, back to registers, ties, blocks and pins."""
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            loads[(inst, pin)] = net
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            master = design.components.get(inst, (None, None))[0]
            if master in masters and pin in masters[master]["outputs"]:
                drivers[net] = inst
    registers = [name for name in design.components if READ_REGISTER.match(name)]
    cone = set()
    pending = []
    for register in registers:
        if (register, "D") not in loads:
            fail_early(f"no net on {register}/D")
        pending.append(loads[(register, "D")])
    while pending:
        inst = drivers.get(pending.pop())
        if inst is None or inst in cone or BOUNDARY.match(design.components[inst][0]):
            continue
        cone.add(inst)
        master = design.components[inst][0]
        for pin in masters[master]["inputs"]:
            if (inst, pin) in loads:
                pending.append(loads[(inst, pin)])
    if not cone:
        fail_early("no logic found before the read data registers")
    return registers, sorted(cone)


def main():
    parser = argparse.ArgumentParser(description="List the spare sites, revision cells and join gates of the routed tops")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the base top")
    parser.add_argument("--reduced", required=True, help="routed DEF of the reduced top")
    parser.add_argument("--sites", required=True, help="spare sites that the base top's placement wrote")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=10.0, help="greatest distance of a revision cell from the read multiplexer")
    parser.add_argument("--block-reach", type=float, default=20.0,
                        help="greatest distance of a read path site from the register block's nearest cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    results = Results()
    masters = read_masters(args.lef)
    print(f"spares: reading {args.layout}", flush=True)
    design = read_def(args.layout)
    print(f"spares: reading {args.reduced}", flush=True)
    reduced = read_def(args.reduced)
    try:
        with open(args.sites, newline="") as file:
            sites = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail_early(f"cannot read {args.sites}: {error.strerror}")

    # Spare sites, each at the mean centre of its cells, and its distance from the register block
    block = [centre(design, masters, name) for name, (master, place) in design.components.items()
             if name.startswith("u_registers.") and place is not None]
    if not block:
        fail_early("no cell of the register block is placed")
    site_rows = []
    missing = []
    for site in sites:
        cells = site["cells"].split()
        placed = [name for name in cells if design.components.get(name, (None, None))[1] is not None]
        missing += sorted(set(cells) - set(placed))
        if not placed:
            continue
        points = [centre(design, masters, name) for name in placed]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spread = max(math.dist((x, y), point) for point in points)
        kinds = [re.sub(r"^spare_\d+_", "", name) for name in placed]
        nearest = min(math.dist((x, y), point) for point in block)
        site_rows.append((site["site"], site["place"], ", ".join(kinds), x, y, spread, nearest))
    spare_cells = sum(len(site["cells"].split()) for site in sites)
    results.check("spare cells placed", sites and not missing,
                  f"{spare_cells} cells at {len(sites)} sites, {len(missing)} missing {missing[:3]}")

    # At least two sites for a read path within 20 um of the register block
    read_path = sorted(["AOI22x1", "BUFx2", "INVx2", "INVx2", "NAND2x1", "NOR2x1"])
    beside = [row for row in site_rows if row[6] <= args.block_reach and
              sorted(re.sub(r"_\d+$", "", kind) for kind in row[2].split(", ") if kind != "tie"
                     and not kind.startswith("SDF")) in (read_path,)]
    results.check("read path sites by the register block", len(beside) >= 2,
                  f"{len(beside)} sites with {', '.join(read_path)} within {args.block_reach} um of a register block cell")

    # Revision cells and join gates against the read multiplexer's centre
    registers, multiplexer = read_multiplexer(design, masters)
    points = [centre(design, masters, name) for name in multiplexer]
    mux_x = sum(point[0] for point in points) / len(points)
    mux_y = sum(point[1] for point in points) / len(points)
    extent = max(math.dist((mux_x, mux_y), point) for point in points)
    results.check("read multiplexer", len(registers) == 32 and len(multiplexer) > 0,
                  f"{len(multiplexer)} cells before {len(registers)} read data registers, centre {mux_x:.2f} {mux_y:.2f} um, "
                  f"all within {extent:.2f} um of it")
    revision_rows = []
    absent = []
    for bit in REVISION_BITS:
        for role, name in (("high tie", f"u_registers.u_revision_{bit}.u_high"),
                           ("low tie", f"u_registers.u_revision_{bit}.u_low"),
                           ("join gate", f"u_registers.u_revision_join_{bit}.u_gate")):
            if design.components.get(name, (None, None))[1] is None:
                absent.append(name)
                continue
            x, y = centre(design, masters, name)
            revision_rows.append((bit, role, name, design.components[name][0], x, y, math.dist((x, y), (mux_x, mux_y))))
    results.check("revision cells placed", not absent, f"{len(revision_rows)} of {3 * len(REVISION_BITS)} placed, "
                  f"missing {absent[:3]}")
    farthest = max((row[6] for row in revision_rows), default=math.inf)
    results.check("revision cells at the read multiplexer", farthest <= args.reach,
                  f"farthest {farthest:.2f} um from its centre, limit {args.reach} um")

    # The reduced top keeps each of them where the base has it
    names = [name for site in sites for name in site["cells"].split()] + [row[2] for row in revision_rows]
    moved = [name for name in names
             if reduced.components.get(name, (None, None))[1] != design.components.get(name, (None, None))[1]]
    results.check("same places in the reduced top", not moved, f"{len(names)} cells, {len(moved)} moved or missing {moved[:3]}")

    # Write the tables
    lines = [
        ".. Generated by scripts/spare_table.py (make check-spares) from the routed base and reduced tops. Do not edit.",
        "",
        "Spare and revision cells",
        "========================",
        "",
        "Spare sites",
        "-----------",
        "",
        f"Each site's place is the mean centre of its cells, all of which lie within the distance given, and the "
        f"last column gives its distance from the nearest cell of the register block (u_registers). The "
        f"reduced top keeps {'every one of these cells at the same place' if not moved else f'all but {len(moved)} of these cells in place'}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Site",
        "     - Beside",
        "     - Cells",
        "     - x (um)",
        "     - y (um)",
        "     - Within (um)",
        "     - From the register block (um)",
    ]
    for site, place, kinds, x, y, spread, nearest in site_rows:
        lines += [f"   * - {site}", f"     - {place.replace('_', ' ')}", f"     - {kinds}",
                  f"     - {x:.2f}", f"     - {y:.2f}", f"     - {spread:.2f}", f"     - {nearest:.2f}"]
    lines += [
        "",
        "Revision cells",
        "--------------",
        "",
        f"The read multiplexer is the {len(multiplexer)} logic cells before the D pins of the read data registers "
        f"(u_registers.read_data), traced back to the registers, ties, partitions and pins that it reads. Its centre, the mean of "
        f"their centres, lies at {mux_x:.2f} {mux_y:.2f} um, and every one of them lies within {extent:.2f} um of it.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bit",
        "     - Cell",
        "     - Instance",
        "     - Kit cell",
        "     - x (um)",
        "     - y (um)",
        "     - From the centre (um)",
    ]
    for bit, role, name, master, x, y, distance in revision_rows:
        lines += [f"   * - {bit}", f"     - {role}", f"     - ``{name}``", f"     - {master}",
                  f"     - {x:.2f}", f"     - {y:.2f}", f"     - {distance:.2f}"]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spares: wrote {args.out}", flush=True)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
