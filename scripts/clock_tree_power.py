#!/usr/bin/env python3
# Clock tree power by level

import argparse
import collections
import pathlib
import re
import sys

from power_reports import ReportError, read_activity, read_power_table, read_report, table, text_table

CLOCK_PORT = "clk"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")
BUFFER_CELL = re.compile(r"^(BUF|INV)")
GATE_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(S?DFF|SDF)")

# A buffer counts as gated when its input toggles less than the clock port does
GATED_SHARE = 0.99


def say(message):
    print(f"clock tree power: {message}", flush=True)


def read_netlist(path):
    say(f"reading {path}")
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    cells = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "wire", "input", "output"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.lstrip("\\")
            if (BUFFER_CELL.match(cell) and pin == "Y") or (GATE_CELL.match(cell) and pin == "GCLK"):
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    if not cells:
        raise ReportError(f"{path} holds no instance")
    return cells, loads, outputs


def walk_tree(cells, loads, outputs):
    """Return each buffer of the tree behind the clock port, with its cell, fanout and level."""
    if not loads.get(CLOCK_PORT):
        raise ReportError(f"the netlist has no load on {CLOCK_PORT}")
    buffers = []
    gates = []
    pending = [CLOCK_PORT]
    seen = set()
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            cell = cells[name]
            if name in seen or name not in outputs:
                continue
            if (BUFFER_CELL.match(cell) and pin == "A") or (GATE_CELL.match(cell) and pin == "CLK"):
                seen.add(name)
                driven = outputs[name]
                if GATE_CELL.match(cell):
                    gates.append(name)
                else:
                    leaf = any(REGISTER_CELL.match(cells[load]) for load, _ in loads[driven])
                    buffers.append((name, cell, len(loads[driven]), "leaf" if leaf else "upper"))
                pending.append(driven)
    if not buffers:
        raise ReportError(f"no buffer stands behind {CLOCK_PORT}")
    return buffers, gates


def summarize(buffers, gates, power, activity):
    clock = activity.get(CLOCK_PORT)
    if clock is None:
        raise ReportError(f"the activity gives no figure for {CLOCK_PORT}")
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, cell, fanout, level in buffers:
        if name not in power:
            raise ReportError(f"the power table has no row for {name}")
        pin = activity.get(f"{name}.A")
        if pin is None:
            raise ReportError(f"the activity gives no figure for {name}.A")
        gating = "gated" if pin[0] < GATED_SHARE * clock[0] else "free"
        group = groups[(level, cell, gating)]
        group[0] += 1
        group[1] += fanout
        group[2] += power[name][0]
        group[3] += power[name][1]
    rows = []
    for (level, cell, gating), (count, fanout, internal, switching) in sorted(groups.items()):
        rows.append([level, cell, gating, count, f"{fanout / count:.1f}", f"{internal * 1e3:.3f}",
                     f"{switching * 1e3:.3f}", f"{internal / count * 1e6:.2f}"])
    internal = sum(power[name][0] for name, *_ in buffers)
    switching = sum(power[name][1] for name, *_ in buffers)
    rows.append(["all", "", "", len(buffers), "", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", ""])
    missing = [name for name in gates if name not in power]
    if missing:
        raise ReportError(f"the power table has no row for {missing[0]}")
    gate_power = sum(power[name][0] + power[name][1] for name in gates)
    return rows, internal + switching, gate_power


def main():
    parser = argparse.ArgumentParser(description="Print a sign-off power run's clock tree by level and cell")
    parser.add_argument("run", help="folder of a sign-off power run (--out)")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.run)
    try:
        _, figures, _ = read_report(folder, say)
        rows = read_power_table(folder / "power" / "instances.tsv", say)
        power = {row[0]: (row[2], row[3]) for row in rows}
        activity = read_activity(folder / "activity" / "activity.tcl", say)
        cells, loads, outputs = read_netlist(folder / "layout" / "final.v")
        buffers, gates = walk_tree(cells, loads, outputs)
        table_rows, tree_power, gate_power = summarize(buffers, gates, power, activity)
    except ReportError as error:
        say(f"FAIL: {error}")
        return 1

    headers = ["Level", "Cell", "Clock", "Buffers", "Fanout", "Internal mW", "Switching mW", "Internal uW each"]
    if arguments.rst:
        print(table("Clock tree buffers", headers, table_rows))
    else:
        print(text_table(headers, table_rows))
    say(f"buffers {tree_power * 1e3:.3f} mW, {len(gates)} clock gates {gate_power * 1e3:.3f} mW, "
        f"partition {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
