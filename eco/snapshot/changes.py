#!/usr/bin/env python3
"""Cell changes of the snapshot ECO against its revision's release 1.0 layout."""

import argparse
import re
import struct
import sys
import zlib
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
parser.add_argument("--png", help="map to draw: kept cells grey, added red, spares green, moved or resized blue")
arguments = parser.parse_args()


# Read the placed components of a DEF: name, cell, place and orientation
def components(path):
    global die
    print(f"Changes: reading {path}", flush=True)
    places = {}
    units = None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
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


die = None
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
cell_kinds = {}
for name in sorted(set(start) | set(final)):
    was = start.get(name)
    now = final.get(name)
    cell = (now or was)[0]
    if fill.match(cell):
        continue
    if tap.match(cell):
        counts["taps_changed"] += was != now
        continue
    cell_kinds[name] = "kept"
    if was is None:
        cell_kinds[name] = "added"
        if spare.match(name):
            cell_kinds[name] = "spare"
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
            cell_kinds[name] = "changed"
        if was[1:] != now[1:]:
            counts["cells_moved"] += 1
            cell_kinds[name] = "changed"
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

# Draw the map, north up, each cell a square of two pixels at its origin
if arguments.png:
    colours = {"kept": (200, 200, 200), "added": (220, 0, 0), "spare": (0, 150, 0), "changed": (0, 0, 220)}
    width = 900
    scale = width / die[0]
    height = int(die[1] * scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
    for kind in ("kept", "changed", "added", "spare"):
        for name, cell_kind in cell_kinds.items():
            place = final.get(name)
            if cell_kind != kind or place is None:
                continue
            x = min(width - 2, int(place[1] * scale))
            y = min(height - 2, height - 1 - int(place[2] * scale))
            for row in (y, y + 1):
                for column in (x, x + 1):
                    pixels[row][3 * column:3 * column + 3] = bytes(colours[kind])
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(arguments.png, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"Changes: drew {arguments.png}, {width} x {height}", flush=True)

if counts["blocks_moved"] or counts["taps_changed"]:
    sys.exit("Changes: FAIL, the ECO moved a partition or changed a tap")
print(f"Changes: wrote {arguments.out}")
