# Cell changes of the reduced outline

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--reduced", required=True)
parser.add_argument("--fill", required=True, help="pattern of the filler cells, which neither revision counts")
parser.add_argument("--tap", required=True, help="pattern of the tap cells, counted apart")
parser.add_argument("--block", action="append", required=True, help="a partition's cell, which must not move")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# Read the placed components of a DEF: name, cell, place and orientation
def components(path):
    print(f"Changes: reading {path}", flush=True)
    places = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    name, cell, x, y, orientation = found.groups()
                    places[name] = (cell, int(x), int(y), orientation)
    if not places:
        sys.exit(f"Changes: FAIL, no placed components in {path}")
    return places


base = components(arguments.base)
reduced = components(arguments.reduced)
fill = re.compile(arguments.fill)
tap = re.compile(arguments.tap)

# Sort each instance by what happened to it
counts = {kind: 0 for kind in ("cells_kept", "cells_moved", "cells_added", "cells_removed", "cells_resized",
                               "taps_added", "taps_removed", "blocks_moved")}
moved_names = []
for name in sorted(set(base) | set(reduced)):
    was = base.get(name)
    now = reduced.get(name)
    cell = (now or was)[0]
    if fill.match(cell):
        continue
    if tap.match(cell):
        if was is None:
            counts["taps_added"] += 1
        elif now is None:
            counts["taps_removed"] += 1
        continue
    if was is None:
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
            moved_names.append(name)
        elif was[0] == now[0]:
            counts["cells_kept"] += 1

# Write the counts and the moved cells
with open(arguments.out, "w") as file:
    for kind, count in counts.items():
        file.write(f"{kind} {count}\n")
        print(f"Changes: {kind} {count}", flush=True)
    for name in moved_names:
        file.write(f"moved {name}\n")
if counts["cells_removed"] or counts["blocks_moved"]:
    sys.exit("Changes: FAIL, the ECO removed top cells or moved a partition")
print(f"Changes: wrote {arguments.out}")
