#!/usr/bin/env python3
# Pin table of a release

import argparse
import csv
import pathlib
import re
import sys

REVISIONS = {"base": "ldpc_top", "reduced": "ldpc_top_reduced"}
UNITS = 1000
FIELDS = ["revision", "kind", "pin", "edge", "order", "layer", "x0", "y0", "x1", "y1"]


def fail(message):
    print(f"pin table: FAIL, {message}", flush=True)
    sys.exit(1)


def to_units(text):
    return round(float(text) * UNITS)


def read_abstract(path):
    """Read the outline and every pin's use and shapes from an abstract."""
    print(f"pin table: reading {path}", flush=True)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    name = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if name is None:
            if words[0] == "SIZE":
                size = (to_units(words[1]), to_units(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"use": "SIGNAL", "shapes": []}
                layer = None
            continue

        # Inside a pin, every statement is one that the table carries or one that it may leave
        if words[0] == "END" and words[1:] == [name]:
            name = None
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None and len(words) == 5:
            pins[name]["shapes"].append((layer, *(to_units(value) for value in words[1:])))
        elif words[0] in ("DIRECTION", "PORT", "END", "SHAPE"):
            continue
        else:
            fail(f"cannot read line {number} of {path}: {line.strip()}")
    if size is None or not pins or name is not None:
        fail(f"{path} has no size, no pins or an unfinished pin")
    for pin, entry in pins.items():
        if not entry["shapes"]:
            fail(f"pin {pin} in {path} has no shape")
    return size, pins


def read_pin_order(path):
    """Read each signal pin's edge, order, layer and centre from a hand-off pin list."""
    print(f"pin table: reading {path}", flush=True)
    try:
        with path.open(newline="") as file:
            rows = list(csv.DictReader(file))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or set(rows[0]) != {"edge", "order", "pin", "layer", "x_um", "y_um"}:
        fail(f"{path} is empty or has other columns")
    return {row["pin"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of both revisions from a release's hand-off views")
    parser.add_argument("--views", required=True, type=pathlib.Path,
                        help="folder of the release's hand-off views (ldpc_top.lef, ldpc_top.pins.csv and the reduced ones)")
    parser.add_argument("--release", required=True, help="release name for the table's title, such as 1.2")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    for revision, view in REVISIONS.items():
        size, pins = read_abstract(args.views / f"{view}.lef")
        order = read_pin_order(args.views / f"{view}.pins.csv")

        # Every signal pin of the abstract is on the list, on the same layer, centred on its shape
        signals = {pin for pin, entry in pins.items() if entry["use"] == "SIGNAL"}
        if signals != set(order):
            fail(f"{revision}: {len(signals ^ set(order))} pins differ between the abstract and the pin list")
        for pin in sorted(signals):
            shapes = pins[pin]["shapes"]
            layer, x0, y0, x1, y1 = shapes[0]
            row = order[pin]
            if len(shapes) != 1 or row["layer"] != layer or \
                    abs(to_units(row["x_um"]) * 2 - (x0 + x1)) > 2 or abs(to_units(row["y_um"]) * 2 - (y0 + y1)) > 2:
                fail(f"{revision}: pin {pin} lies elsewhere in the abstract than on the pin list")

        # Write the outline, then the pins by edge and order, then the supplies
        rows.append([revision, "die", "", "", "", "", 0, 0, size[0], size[1]])
        for pin in sorted(signals, key=lambda name: (order[name]["edge"], int(order[name]["order"]))):
            rows.append([revision, "signal", pin, order[pin]["edge"], order[pin]["order"], *pins[pin]["shapes"][0]])
        for pin in sorted(set(pins) - signals):
            for shape in sorted(pins[pin]["shapes"]):
                rows.append([revision, pins[pin]["use"].lower(), pin, "", "", *shape])
        print(f"pin table: {revision}, {len(signals)} signal pins and {len(pins) - len(signals)} supply pins "
              f"on {size[0] / UNITS:.3f} x {size[1] / UNITS:.3f} um", flush=True)

    with args.out.open("w", newline="") as file:
        file.write(f"# Pin table of release {args.release}, both revisions, generated by scripts/pin_table.py from the "
                   f"release's hand-off abstracts and pin lists. Do not edit. Coordinates are in nm from the die's "
                   f"south-west corner.\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(FIELDS)
        writer.writerows(rows)
    print(f"pin table: wrote {len(rows)} rows to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
