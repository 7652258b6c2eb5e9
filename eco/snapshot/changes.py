#!/usr/bin/env python3
"""Cell changes of the snapshot ECO against its revision's release 1.0 layout."""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="routed DEF of release 1.0")
parser.add_argument("--final", required=True, help="routed DEF after the ECO")
parser.add_argument("--fill", required=True, help="pattern of the filler cells, which neither layout counts")
parser.add_argument("--tap", required=True, help="pattern of the tap cells, which must not change")
parser.add_argument("--block", action="append", required=True, help="a partition's cell, which must not move")
parser.add_argument("--spare", required=True, help="pattern of the spare cells' names")
parser.add_argument("--tie", required=True, help="pattern of the tie cells, which hold the spares' inputs")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# Read the placed components of a DEF: name, cell, place and orientation
def components(path):
    print(f"Changes: reading {path}", flush=True)
    places = {}
    units = None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    name, cell, x, y, orientation = found.groups()
                    places[name.replace("\\", "")] = (cell, int(x), int(y), orientation)
    if not places or not units:
        sys.exit(f"Changes: FAIL, no units or no placed components in {path}")
    return places, units


start, units = components(arguments.start)
final, _ = components(arguments.final)
fill = re.compile(arguments.fill)
tap = re.compile(arguments.tap)
spare = re.compile(arguments.spare)
tie = re.compile(arguments.tie)

# Sort each instance by what happened to it
counts = {kind: 0 for kind in ("cells_kept", "cells_moved", "cells_added", "spares_added", "spare_ties_added", "cells_removed",
                               "cells_resized", "taps_changed", "blocks_moved")}
spares = defaultdict(list)
for name in sorted(set(start) | set(final)):
    was = start.get(name)
    now = final.get(name)
    cell = (now or was)[0]
    if fill.match(cell):
        continue
    if tap.match(cell):
        counts["taps_changed"] += was != now
        continue
    if was is None:
        if spare.match(name):
            counts["spare_ties_added" if tie.match(cell) else "spares_added"] += 1
            site = re.match(r"(spare_\d+)_", name)
            spares[site.group(1) if site else name].append((name, now))
        else:
            counts["cells_added"] += 1
    elif now is None:
        counts["cells_removed"] += 1
    elif cell in arguments.block:
        counts["blocks_moved"] += was[1:] != now[1:]
    else:
        if was[0] != now[0]:
            counts["cells_resized"] += 1
        if was[1:] != now[1:]:
            counts["cells_moved"] += 1
        elif was[0] == now[0]:
            counts["cells_kept"] += 1

# Write the counts and where each site's spares stand
with open(arguments.out, "w") as file:
    for kind, count in counts.items():
        file.write(f"{kind} {count}\n")
        print(f"Changes: {kind} {count}", flush=True)
    for site in sorted(spares, key=lambda text: int(re.sub(r"\D", "", text) or 0)):
        cells = spares[site]
        x = sum(place[1] for _, place in cells) / len(cells) / units
        y = sum(place[2] for _, place in cells) / len(cells) / units
        kinds = " ".join(sorted(re.sub(r"_ASAP7.*", "", place[0]) for _, place in cells))
        file.write(f"site {site} {x:.1f} {y:.1f} {kinds}\n")
if counts["blocks_moved"] or counts["taps_changed"]:
    sys.exit("Changes: FAIL, the ECO moved a partition or changed a tap")
print(f"Changes: wrote {arguments.out}")
