#!/usr/bin/env python3
# Frozen pins of an ECO

import argparse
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


def differences(before, after, names):
    """List the pins among names whose shapes differ by layer or coordinate."""
    return [name for name in sorted(names) if before[name]["shapes"] != after[name]["shapes"]]


def main():
    parser = argparse.ArgumentParser(description="Hold every pin and partition of an ECO's layout to the layout it started from")
    parser.add_argument("--before", required=True, help="final DEF of the layout that the ECO started from")
    parser.add_argument("--after", required=True, help="final DEF of the ECO")
    args = parser.parse_args()
    results = Results()
    before_die, before = read_layout(args.before, "frozen pins")
    after_die, after = read_layout(args.after, "frozen pins")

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

    # Partitions by place and orientation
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
