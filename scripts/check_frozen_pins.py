#!/usr/bin/env python3
# Frozen pins of a layout

import argparse
import csv
import re
import sys

from check_common import Results, fail_early
from check_kept_pins import read_layout

PARTITION = re.compile(r"^\s*- (\S+) (ldpc_engine|ldpc_edge)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.M)


def partition_places(path):
    """Read the place and orientation of every partition instance."""
    with open(path) as layout:
        text = layout.read()
    return {match.group(1): match.group(2, 3, 4, 5) for match in PARTITION.finditer(text)}


def def_units(path):
    """Read the database units per micron of a DEF."""
    with open(path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail_early(f"{path} gives no units")


def read_table(path, revision, units):
    """Read one revision's die and pins from a release's pin table, in the layout's units."""
    print(f"frozen pins: reading the {revision} revision of {path}", flush=True)
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    except OSError as error:
        fail_early(f"cannot read {path}: {error.strerror}")
    die = None
    pins = {}
    for row in rows:
        if row.get("revision") != revision:
            continue
        try:
            box = tuple(int(row[key]) * units // 1000 for key in ("x0", "y0", "x1", "y1"))
        except (KeyError, TypeError, ValueError):
            fail_early(f"cannot read the row {row} of {path}")
        if row["kind"] == "die":
            die = box
        elif row["kind"] in ("signal", "power", "ground"):
            entry = pins.setdefault(row["pin"], {"supply": row["kind"] != "signal", "shapes": []})
            entry["shapes"].append((row["layer"], *box))
        else:
            fail_early(f"row of unknown kind {row['kind']} in {path}")
    if die is None or not pins:
        fail_early(f"{path} holds no die or no pins of the {revision} revision")
    for entry in pins.values():
        entry["shapes"].sort()
    return die, pins


def differences(before, after, names):
    """List the pins among names whose shapes differ by layer or coordinate."""
    return [name for name in sorted(names) if before[name]["shapes"] != after[name]["shapes"]]


def main():
    parser = argparse.ArgumentParser(description="Hold every pin of a layout to the layout it started from, and its "
                                                 "partitions too, or to one revision of a release's pin table")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--before", help="final DEF of the layout that an ECO started from")
    reference.add_argument("--table", help="pin table of a release, as scripts/pin_table.py writes it")
    parser.add_argument("--revision", choices=["base", "reduced"], help="revision of the table to compare with")
    parser.add_argument("--after", required=True, help="final DEF of the layout to check")
    args = parser.parse_args()
    if args.table and not args.revision:
        parser.error("--table needs --revision")
    results = Results()
    after_die, after = read_layout(args.after, "frozen pins")
    if args.table:
        before_die, before = read_table(args.table, args.revision, def_units(args.after))
    else:
        before_die, before = read_layout(args.before, "frozen pins")

    # Same die
    results.check("same die", before_die == after_die, f"before {before_die}, after {after_die}")

    # Same pins, each of the same kind
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    retyped = sorted(name for name in set(before) & set(after) if before[name]["supply"] != after[name]["supply"])
    results.check("same pins", not missing and not added and not retyped,
                  f"{len(before)} before, {len(missing)} missing {missing[:3]}, {len(added)} added {added[:3]}, "
                  f"{len(retyped)} changed between signal and supply {retyped[:3]}")

    # Every shape of every pin by layer and coordinate
    common = set(before) & set(after)
    signals = {name for name in common if not before[name]["supply"]}
    supplies = common - signals
    moved = differences(before, after, signals)
    results.check("signal pins in place", signals and not moved,
                  f"{len(signals)} signal pins, {len(moved)} moved or changed {moved[:3]}")
    moved = differences(before, after, supplies)
    shapes = sum(len(before[name]["shapes"]) for name in supplies)
    results.check("supply pins in place", supplies and not moved,
                  f"{len(supplies)} supply pins of {shapes} shapes, {len(moved)} with a shape moved, added or dropped {moved[:3]}")

    # Partitions by place and orientation, where the reference is a layout
    if args.table:
        return results.finish()
    print("frozen pins: reading the partitions' places", flush=True)
    try:
        places_before = partition_places(args.before)
        places_after = partition_places(args.after)
    except OSError as error:
        fail_early(f"cannot read the partitions: {error}")
    shifted = sorted(name for name in places_before if places_after.get(name) != places_before[name])
    extra = sorted(set(places_after) - set(places_before))
    results.check("partitions in place", places_before and not shifted and not extra,
                  f"{len(places_before)} partitions, {len(shifted)} moved, turned or missing {shifted[:3]}, {len(extra)} added")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
