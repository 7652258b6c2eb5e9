#!/usr/bin/env python3
# Kept pins of the reduced outline

import argparse
import re
import sys

from check_common import Results, fail_early

PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
SHAPE = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_layout(path, label="kept pins"):
    """Read the die and every pin's shapes from a DEF, in absolute coordinates."""
    print(f"{label}: reading {path}", flush=True)
    try:
        text = open(path).read()
    except OSError as error:
        fail_early(f"cannot read {path}: {error.strerror}")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if die is None or section is None:
        fail_early(f"{path} has no die or no pin section")
    pins = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", statement, re.S)
        if head is None:
            fail_early(f"cannot read the pin '{' '.join(statement.split())[:80]}' in {path}")
        name, body = head.groups()
        supply = re.search(r"\+ USE (POWER|GROUND)", body) is not None
        shapes = []
        for port in re.split(r"\+ PORT", body):
            place = PLACEMENT.search(port)
            rectangles = SHAPE.findall(port)
            if not rectangles:
                continue
            if place is None or place.group(3) != "N":
                fail_early(f"pin {name} in {path} has no placement, or one that is turned")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in rectangles:
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if not shapes:
            fail_early(f"pin {name} in {path} has no shape")
        pins[name] = {"supply": supply, "shapes": sorted(shapes)}
    if len(pins) != int(section.group(1)):
        fail_early(f"{len(pins)} pins read in {path}, {section.group(1)} declared")
    return tuple(int(value) for value in die.groups()), pins


def on_east_edge(pin, die):
    return any(shape[3] == die[2] for shape in pin["shapes"])


def height(pin):
    return min((shape[2] + shape[4]) / 2 for shape in pin["shapes"])


def main():
    parser = argparse.ArgumentParser(description="Hold the reduced outline's pins to the base's")
    parser.add_argument("--base", required=True, help="the base revision's final DEF")
    parser.add_argument("--reduced", required=True, help="the reduced revision's final DEF")
    args = parser.parse_args()
    results = Results()
    base_die, base = read_layout(args.base)
    reduced_die, reduced = read_layout(args.reduced)

    # Same die but for the east edge
    results.check("west, south and north edges", base_die[0:2] == reduced_die[0:2] and base_die[3] == reduced_die[3],
                  f"base {base_die}, reduced {reduced_die}")
    results.check("narrower die", reduced_die[2] < base_die[2],
                  f"{base_die[2] - reduced_die[2]} database units narrower")

    # Same signal ports
    base_signals = {name for name, pin in base.items() if not pin["supply"]}
    reduced_signals = {name for name, pin in reduced.items() if not pin["supply"]}
    missing = sorted(base_signals - reduced_signals)
    extra = sorted(reduced_signals - base_signals)
    results.check("same signal pins", not missing and not extra,
                  f"{len(base_signals)} in the base, {len(missing)} missing {missing[:3]}, {len(extra)} added {extra[:3]}")

    # Kept signal pins by layer and coordinate
    east = sorted((name for name in base_signals if on_east_edge(base[name], base_die)), key=lambda name: height(base[name]))
    kept = sorted(base_signals - set(east))
    moved = [name for name in kept if name in reduced and reduced[name]["shapes"] != base[name]["shapes"]]
    results.check("kept signal pins in place", not moved and len(kept) > 0,
                  f"{len(kept)} kept pins, {len(moved)} moved or changed {moved[:3]}")

    # East pins on the new edge, in their order and on their layer
    results.check("east pins found", len(east) > 0, f"{len(east)} on the base's east edge")
    present = [name for name in east if name in reduced]
    off_edge = [name for name in present if not on_east_edge(reduced[name], reduced_die)]
    results.check("east pins on the new edge", not off_edge and len(present) == len(east),
                  f"{len(off_edge)} off the edge {off_edge[:3]}")
    order = sorted(present, key=lambda name: height(reduced[name]))
    first_change = next((index for index, (was, now) in enumerate(zip(east, order)) if was != now), None)
    heights = [height(reduced[name]) for name in order]
    distinct = len(set(heights)) == len(heights)
    results.check("east pins in order", first_change is None and distinct,
                  "south to north as in the base" if first_change is None and distinct else
                  f"first out of order at place {first_change}, pins {'apart' if distinct else 'sharing a height'}")
    layers = [name for name in present if {shape[0] for shape in reduced[name]["shapes"]} != {shape[0] for shape in base[name]["shapes"]}]
    results.check("east pins on their layer", not layers, f"{len(layers)} changed layer {layers[:3]}")

    # Supply pins: every base shape inside the new die stays, one across its edge may be cut
    # there, and nothing else appears
    dropped = []
    added = []
    for name in sorted(base_signals ^ set(base)):
        inside = [shape for shape in base[name]["shapes"] if shape[3] <= reduced_die[2]]
        cut = [shape[:3] + (reduced_die[2], shape[4]) for shape in base[name]["shapes"]
               if shape[1] < reduced_die[2] < shape[3]]
        now = reduced.get(name, {"shapes": []})["shapes"]
        dropped += [(name, shape) for shape in inside if shape not in now]
        added += [(name, shape) for shape in now if shape not in inside and shape not in cut]
    results.check("kept supply pins in place", not dropped and not added,
                  f"{len(dropped)} shapes inside the new die dropped {dropped[:2]}, {len(added)} new {added[:2]}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
