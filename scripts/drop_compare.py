#!/usr/bin/env python3
# Sign-off drop against release 1.2

import argparse
import csv
import json
import pathlib
import re
import sys

# Sign-off drop in percent of the supply, from the release records
# Release 1.2's is the reference. Release 1.0's, before the snapshot ECO, is printed beside it.
RELEASE_1_2 = {"base": {"VDD": 0.97, "VSS": 0.81}, "reduced": {"VDD": 0.82, "VSS": 0.83}}
RELEASE_1_0 = {"base": {"VDD": 0.80, "VSS": 0.75}, "reduced": {"VDD": 0.82, "VSS": 0.74}}
TOPS = {"ldpc_top": "base", "ldpc_top_reduced": "reduced", "ldpc_top_reduced_metal": "reduced"}
REQUIRED_TOPS = ("ldpc_top", "ldpc_top_reduced")
PARTITION = re.compile(r"^(u_engine_\d+|u_edge)$")
QUIET_PREFIXES = ("FILLER", "TAP", "PHY")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ITEM = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")


def fail(message):
    print(f"drop compare: FAIL ({message})", file=sys.stderr, flush=True)
    sys.exit(1)


def read_items(path):
    """Read each rail's drop from sign-off's ir check."""
    print(f"drop compare: reading {path}", flush=True)
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
        supply = report["figures"]["ir_drop_mv"] / report["figures"]["ir_drop_pct"] / 10
    except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
        fail(f"cannot read the ir check of {path}: {error}")
    rails = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if match is None:
            fail(f"{path}: cannot read the item {item.get('name')}: {item.get('text')}")
        percent, millivolts = float(match.group(1)), float(match.group(2))
        rails[item["name"][5:]] = (percent, millivolts, match.group(3), item.get("status"))
    for net in ("VDD", "VSS"):
        if net not in rails:
            fail(f"{path} gives no drop of {net}")
    return rails, supply


def read_map(path, net, supply):
    """Read the drop at each cell's supply pin, worst first, one line a cell."""
    print(f"drop compare: reading {path}", flush=True)
    worst = {}
    try:
        with open(path) as file:
            reader = csv.reader(file)
            if next(reader, None) != VOLTAGE_HEADER:
                fail(f"{path} does not start with the drop map's header")
            for number, row in enumerate(reader, start=2):
                try:
                    if len(row) != 6:
                        raise ValueError
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path} line {number} does not parse: {','.join(row)[:100]}")
                name = row[0].replace("\\", "")
                drop = supply - volts if net == "VDD" else volts
                if name not in worst or drop > worst[name][0]:
                    worst[name] = (drop, x, y)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not worst:
        fail(f"{path} holds no cell")
    return sorted(((drop, name, x, y) for name, (drop, x, y) in worst.items()), reverse=True)


def main():
    parser = argparse.ArgumentParser(description="Compare each top's sign-off drop with release 1.2's")
    parser.add_argument("--build", default="build", help="build folder of a make signoff")
    parser.add_argument("--tops", nargs="+", default=list(TOPS), choices=list(TOPS), help="tops to compare")
    parser.add_argument("--margin", type=float, default=0.05, help="difference to flag, in points")
    parser.add_argument("--places", type=int, default=8, help="worst cells to list")
    args = parser.parse_args()
    signoff = pathlib.Path(args.build) / "signoff"
    flags = 0

    # Find the tops of this build
    for top in args.tops:
        if top in REQUIRED_TOPS and not (signoff / top).is_dir():
            fail(f"{signoff / top} is missing, a sign-off run of signoff/{top}.toml writes it")

    for top in args.tops:
        folder = signoff / top
        if not folder.is_dir():
            print(f"drop compare: {top} is not in this build and is left out", flush=True)
            continue
        rails, supply = read_items(folder / "report.json")
        reference = RELEASE_1_2[TOPS[top]]
        earlier = RELEASE_1_0[TOPS[top]]
        for net in ("VDD", "VSS"):
            percent, millivolts, place, status = rails[net]
            difference = percent - reference[net]
            flag = abs(difference) > args.margin
            flags += flag
            print(f"drop: {top} {net} {percent:.3f}% ({millivolts:.2f} mV) at {place}, release 1.2 "
                  f"{reference[net]:.2f}% (1.0 {earlier[net]:.2f}%), {difference:+.3f} points"
                  f"{' FLAG' if flag else ''}", flush=True)

            # Hold the map to the report's figure, then list its worst places
            places = read_map(folder / "ir" / f"{net}.voltage.csv", net, supply)
            if abs(100 * places[0][0] / supply - percent) > 0.01:
                fail(f"{top} {net}: the map's worst drop {100 * places[0][0] / supply:.3f}% is not the "
                     f"report's {percent:.3f}%")
            cells = [entry for entry in places if not entry[1].startswith(QUIET_PREFIXES)]
            for drop, name, x, y in [entry for entry in cells if PARTITION.match(entry[1])]:
                print(f"drop: {top} {net} partition {name} {100 * drop / supply:.3f}% at its node "
                      f"({x:.3f}, {y:.3f})", flush=True)
            for drop, name, x, y in [entry for entry in cells if not PARTITION.match(entry[1])][:args.places]:
                print(f"drop: {top} {net} cell {name} {100 * drop / supply:.3f}% at ({x:.3f}, {y:.3f})",
                      flush=True)
    print(f"drop compare: {flags} rails differ from release 1.2 by more than {args.margin} points", flush=True)


if __name__ == "__main__":
    main()
